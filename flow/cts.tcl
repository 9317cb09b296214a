source flow/config.tcl
read_stage place 1

# Scan shift paths need hold repair too, so the scan enable is left free here; the mode
# constraints hold it for sign-off.
unset_case_analysis [get_ports scan_en]

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock pins as well, hence the cluster size.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
# Sign-off extracts with the largest RC, about a tenth over these estimates, so loads and slews
# keep a margin. The memories' write hold needs a margin beyond the estimate of the placed wires.
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
foreach clock {core_clk cfg_clk} {
    puts [format "mean clock arrival of %s: %.3f ns at slow" $clock [mean_clock_arrival $clock slow]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/cts_hold.rpt
set write_pins [get_pins {*/A_DIN[*] */A_ADDR[*]}]
report_checks -path_delay min -to $write_pins -group_path_count 20 -format end > $build_dir/cts_memory_hold.rpt
report_checks -path_delay max -from [get_pins */A_CLK] -group_path_count 10 -format end > $build_dir/cts_memory_read.rpt
set failing 0
foreach pin $write_pins { if {[get_property $pin slack_min] < 0} { incr failing } }
puts "memory write hold after repair: $failing of [llength $write_pins] data and address pins below zero"

save_stage cts
