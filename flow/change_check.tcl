source flow/config.tcl
read_libraries
read_def $build_dir/change_spliced.def.round

# The whole spliced layout, held wiring included, against the router's rules and the antenna ratios.
detailed_route -check_only -output_drc $build_dir/change_check_drc.rpt
check_antennas -report_file $build_dir/change_check_antenna.rpt
