source flow/config.tcl
read_stage place

# CAPACITY
# Metal2 is held back most, since pin access crowds it; the upper layers keep nearly all their tracks.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

global_route -congestion_report_file $build_dir/congestion.rpt -allow_congestion -verbose
write_guides $build_dir/groute.guide

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/groute_hold.rpt

# MEMORY PATHS
# Read paths from each macro clock to its capture registers, and write hold at the data and
# address pins, which needs delay cells once the clock tree is built.
set memory_clocks [get_pins */A_CLK]
report_checks -path_delay max -from $memory_clocks -group_path_count 10 -format end > $build_dir/memory_read.rpt
report_checks -path_delay max -from $memory_clocks -fields {cap slew} >> $build_dir/memory_read.rpt
set write_pins [get_pins {*/A_DIN[*] */A_ADDR[*]}]
report_checks -path_delay min -to $write_pins -group_path_count 400 -format end > $build_dir/memory_hold.rpt
set failing 0
foreach pin $write_pins { if {[get_property $pin slack_min] < 0} { incr failing } }
puts "memory write hold: $failing of [llength $write_pins] data and address pins below zero"

save_stage groute
