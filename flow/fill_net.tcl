# A copy of the routed database that carries the fill as wiring, for the extractions that count it:
# the clock check and make fill-timing read its DEF. The GDS and the sign-off database keep the fill
# out of the nets.
source flow/config.tcl
source flow/fill_wiring.tcl
read_libraries
read_db $build_dir/final.odb
add_fill_wiring $build_dir/fill_rects.txt
write_db $build_dir/filled.odb
write_def $build_dir/filled.def
