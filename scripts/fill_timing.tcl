# Worst setup and hold slack of the routed layout at one corner in one mode, on an extraction of
# the DEF given. Run on the DEF without fill and on the copy that carries the fill as wiring, it
# shows what the fill changes (make fill-timing; doc/checks.rst, Timing with the fill).
set corner $::env(FILL_CORNER)
set mode $::env(FILL_MODE)
set def_file $::env(FILL_DEF)
set out $::env(FILL_OUT)
set capacitance $::env(FILL_CAPACITANCE)

proc fail {message} { puts "FAIL $::corner $::mode: $message"; exit 1 }

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} { fail "unknown corner" }
lassign [dict get $corner_views $corner] cell_view macro_view
proc view {platform_file kit_file} { expr {[file exists $platform_file] ? $platform_file : $kit_file} }
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libs [list $platform/lib/$cell_view.lib]
foreach cell $macro_cells {
    lappend lefs [view $platform/lef/$cell.lef $kit/sg13g2_sram/lef/$cell.lef]
    lappend libs [view $platform/lib/${cell}_$macro_view.lib $kit/sg13g2_sram/lib/${cell}_$macro_view.lib]
}
foreach path [concat $lefs $libs $def_file] {
    if {![file isfile $path]} { fail "$path is missing" }
}
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file

# The corner's capacitance is the nominal extraction scaled, as for the timing views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor $capacitance -gndc_factor $capacitance
write_spef $out.spef
set ::clock_tree_built 1
read_sdc constraints/suleja_cas_$mode.sdc
read_spef $out.spef
file delete $out.spef
set_operating_conditions -analysis_type on_chip_variation

set report [open $out w]
puts $report "corner $corner mode $mode def [file tail $def_file]"
puts $report "setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $report "hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
puts $report "setup_tns [format %.4f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]"
close $report
report_checks -path_delay max -format full -fields {cap slew} -digits 3
report_checks -path_delay min -format full -digits 3

# CRITICAL NETS
# With FILL_CRITICAL_OUT set, the nets of every setup path under FILL_CRITICAL_SLACK ns are listed
# there, one a line, for the fill to keep its wider space from (scripts/fill.py --critical).
if {[info exists ::env(FILL_CRITICAL_OUT)]} {
    set names [dict create]
    set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
        -slack_max $::env(FILL_CRITICAL_SLACK) -sort_by_slack]
    foreach path $paths {
        foreach point [get_property $path points] {
            set net [get_nets -quiet -of_objects [get_property $point pin]]
            if {$net ne ""} { dict set names [get_full_name $net] 1 }
        }
    }
    set list [open $::env(FILL_CRITICAL_OUT) w]
    foreach name [lsort [dict keys $names]] { puts $list $name }
    close $list
    puts "critical: [llength $paths] setup paths under $::env(FILL_CRITICAL_SLACK) ns, [dict size $names] nets"
}
