source flow/config.tcl
read_stage pdn
source flow/netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CAPTURE REGISTERS
# Every read output of a memory goes straight into its capture register, so these registers are
# fixed in the two rows next to the pin edge before the rest is placed. The nets between stay
# free of buffers.
proc capture_rows {macro} {
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    set halo [expr {round($::macro_halo * $::dbu)}]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        if {$pins_up && [$row_box yMin] >= [$box yMax] + $halo} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        } elseif {!$pins_up && [$row_box yMax] <= [$box yMin] - $halo} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set nearest [lindex $rows 0 0]
    lmap entry $rows { if {[lindex $entry 0] - $nearest < 2 * 3780} { lindex $entry 1 } else { continue } }
}

set captured 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set wanted {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isInputSignal] && [is_register $flop] && [[$load getMTerm] getName] eq "D"} {
                lappend wanted [list [lindex [$iterm getAvgXY] 1] $flop [$iterm getNet]]
            }
        }
    }
    set row_ends {}
    foreach row [capture_rows $macro] { dict set row_ends $row [[$row getBBox] xMin] }
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry pin_x flop net
        set width [[$flop getMaster] getWidth]
        set best ""
        dict for {row end} $row_ends {
            set site [[$row getSite] getWidth]
            set x [expr {max($end, ($pin_x - $width / 2) / $site * $site)}]
            if {$best eq "" || $x < [lindex $best 1]} { set best [list $row $x] }
        }
        lassign $best row x
        $flop setOrient [$row getOrient]
        $flop setLocation $x [[$row getBBox] yMin]
        $flop setPlacementStatus FIRM
        dict set row_ends $row [expr {$x + $width}]
        $net setDoNotTouch 1
        incr captured
    }
}
puts "capture registers fixed at the memory pins: $captured"

# The free core is about two fifths full, so a density near the mean keeps the channels and the
# logic column evenly filled instead of packing the logic round the macro column.
global_placement -timing_driven -routability_driven -virtual_cts -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

global_connect
save_stage global_place
