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

save_stage groute
