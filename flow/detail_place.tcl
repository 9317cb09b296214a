source flow/config.tcl
read_stage scan_stitch

# PORT BUFFERS AND REPAIR
# Every port that switches gets a buffer of its own; scan_en, held off by case analysis in the
# functional constraints, is buffered too, since it reaches every scan flop. Loads and slews keep
# a fifth of their limits in hand for the routed, worst-case extraction.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports -cap_margin 20 -slew_margin 20

# LEGALIZE
detailed_placement
improve_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/place_setup.rpt
report_checks -path_delay max -group_path_count 20 > $build_dir/place_paths.rpt

global_connect
save_stage place
write_verilog $build_dir/place.v
