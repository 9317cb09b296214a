source flow/config.tcl
set_thread_count $::env(VIEWS_THREADS)
set views_dir $::env(VIEWS_DIR)
read_libraries
read_db $build_dir/final.odb

# NETLIST
# Fillers and decoupling cells have no function, so the chip's netlist leaves them out.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $views_dir/suleja_cas.v

# ABSTRACT
# Every layer in use is blocked over the whole outline, and TopMetal2 stays free for the chip.
write_abstract_lef -bloat_occupied_layers $views_dir/suleja_cas.lef

# PARASITICS
# The kit's reference rules are nominal only; the corners scale this extraction afterwards. The
# fill of the layout is read in as grounded wiring first, so the parasitics and every timing model
# made from them count it.
source flow/fill_wiring.tcl
add_fill_wiring $build_dir/fill_rects.txt
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEWS_NOMINAL_SPEF)
