source flow/config.tcl
set ::clock_tree_built 1
read_libraries
read_def $build_dir/change_spliced.def
read_sdc $::constraints
source $platform/setRC.tcl

# CHECKS
# The whole layout, held wiring included, against the router's rules and the antenna ratios.
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
check_antennas -report_file $build_dir/final_antenna.rpt

# GDS
# As release 1.2's final stage streams it, with the same memory copies; the fill follows.
set cell_gds [concat $platform/gds/sg13g2_stdcell.gds [lmap cell $macro_cells {
    string cat $::env(CHANGE_MEMORIES)/$cell.gds
}]]
write_gds -tech $platform/sg13g2.lyt -cells $cell_gds -allow_empty {RM_IHPSG13_1P_BITKIT_.*} $build_dir/unfilled.gds

save_stage final
write_verilog $build_dir/final.v
