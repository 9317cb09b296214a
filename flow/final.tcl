source flow/config.tcl
set ::clock_tree_built 1
read_stage fill 1

# GDS
# Streamed without fill; scripts/fill.py then draws the fill into the top cell of final.gds.
# The memories come from the build's copies, in which no two memories name a cell alike
# (scripts/memory_gds.py): the stream copies each file's cells in, and adds to a cell whose name
# is there already. A few cells of the memories' bit-cell kit are empty in the memories' own
# layouts, so they are allowed to stay empty here.
set cell_gds [concat $platform/gds/sg13g2_stdcell.gds [lmap cell $macro_cells {
    string cat $build_dir/memories/$cell.gds
}]]
write_gds -tech $platform/sg13g2.lyt -cells $cell_gds -allow_empty {RM_IHPSG13_1P_BITKIT_.*} $build_dir/unfilled.gds

save_stage final
write_verilog $build_dir/final.v
