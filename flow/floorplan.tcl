source flow/config.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design suleja_cas
read_sdc $constraints

# OUTLINE
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# TRACKS
# Vertical tracks follow the 0.48 um site and horizontal ones the 0.42 um pitch, so that every
# cell pin lies on a track; the kit's own set-up misses that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage floorplan
