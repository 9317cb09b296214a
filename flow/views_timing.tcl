source flow/config.tcl
set_thread_count $::env(VIEWS_THREADS)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set ::views_mode $::env(VIEWS_MODE)
set library $::env(VIEWS_LIBRARY)

# LIBRARIES
# One corner a session: with several loaded, the model of the fast corner would take the slow
# corner's clock-to-output delays.
set corner_libs [dict create slow $slow_libs fast $fast_libs typ [concat \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib [lmap cell $macro_cells {
        view $platform/lib/${cell}_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
    }]]]
foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $build_dir/final.odb
read_spef $views_dir/suleja_cas_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/suleja_cas_views.sdc
set_operating_conditions -analysis_type on_chip_variation
report_worst_slack -max
report_worst_slack -min

# TIMING MODEL
write_timing_model -library_name $library -cell_name suleja_cas $views_dir/$library.lib
