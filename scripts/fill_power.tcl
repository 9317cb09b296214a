# Power of the routed layout at the typical corner in the functional mode, on an extraction of the
# DEF given, with the activity of the sign-off command's workload simulation. Run on the DEF without
# fill and on the copy that carries the fill as grounded wiring, it shows what the fill's
# capacitance adds (make fill-power; doc/integration.rst, Fill and density).
set def_file $::env(FILL_DEF)
set out $::env(FILL_OUT)
set activity $::env(FILL_ACTIVITY)

proc fail {message} { puts "FAIL fill power: $message"; exit 1 }

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
proc view {platform_file kit_file} { expr {[file exists $platform_file] ? $platform_file : $kit_file} }
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach cell $macro_cells {
    lappend lefs [view $platform/lef/$cell.lef $kit/sg13g2_sram/lef/$cell.lef]
    lappend libs [view $platform/lib/${cell}_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib]
}
foreach path [concat $lefs $libs $def_file $activity] {
    if {![file isfile $path]} { fail "$path is missing" }
}
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file

set ::clock_tree_built 1
read_sdc constraints/suleja_cas_func.sdc

# The activity file sets each pin's toggle rate and duty from the workload simulation.
namespace eval ::so {}
source $activity
set pins 0
set unannotated 0
set memory_driven 0
foreach inst [get_cells *] {
    if {[get_property $inst is_hierarchical]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        # Clock pins take their activity from the clock's definition.
        if {[lindex [get_property $pin activity] 2] in {user clock}} continue
        # The timer takes a load pin's activity from its net's driver, and sets none on a memory's
        # output: those nets, memory read data, are counted apart and their switching is left out.
        set from_memory 0
        foreach driver [get_pins -quiet -of_objects [$pin net] -filter "direction == output"] {
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $driver] ref_name]]} { set from_memory 1 }
        }
        if {$from_memory} {
            incr memory_driven
        } elseif {[incr unannotated] <= 10} {
            puts "no activity: [get_full_name $pin] [get_property $pin activity]"
        }
    }
}
if {$pins == 0} { fail "no pin found" }
if {$unannotated > 0} { fail "$unannotated of $pins pins have no activity from $activity" }

# The typical corner takes the nominal extraction, as sign-off's power does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef
file delete $out.spef

# Totals of the design: internal, switching, leakage, total (W).
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
foreach value [list $internal $switching $leakage $total] {
    if {![string is double -strict $value]} { fail "no power figure" }
}
set report [open $out w]
puts $report "def [file tail $def_file]"
puts $report "pins $pins"
puts $report "memory_driven_pins $memory_driven"
puts $report [format "internal_mw %.4f" [expr {$internal * 1e3}]]
puts $report [format "switching_mw %.4f" [expr {$switching * 1e3}]]
puts $report [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
puts $report [format "total_mw %.4f" [expr {$total * 1e3}]]
close $report
report_power
