source flow/config.tcl
set ::clock_tree_built 1
read_stage cts 1
unset_case_analysis [get_ports scan_en]

# FILL
# Filler goes in before the detailed route, and no decap cells, which break Metal1 spacing here.
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect

# GLOBAL ROUTE
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit 3000 -verbose 1

# TIMING ON EXTRACTED WIRES
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics

# ROUTED REPAIR
# The routed clock reaches the memories later than the placed estimate, and their write hold
# needs more delay cells; repair, route and extract again.
repair_routed_timing -hold_margin 0.05 -design_args {-cap_margin 15 -slew_margin 15}
detailed_route -check_only -output_drc $build_dir/route_drc.rpt
check_antennas -report_file $build_dir/route_antenna.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/route_hold.rpt
report_clock_skew
set write_pins [get_pins {*/A_DIN[*] */A_ADDR[*]}]
report_checks -path_delay min -to $write_pins -group_path_count 20 -format end > $build_dir/route_memory_hold.rpt
report_checks -path_delay max -from [get_pins */A_CLK] -group_path_count 10 -format end > $build_dir/route_memory_read.rpt

save_stage route
