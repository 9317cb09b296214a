source flow/config.tcl
read_stage pdn
source flow/netlist.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROWS AT A MEMORY'S PIN EDGE
# Rows over the memory's width on its pin side, nearest first: the bands of rows from the given
# one on, counted from the nearest row.
proc pin_edge_rows {macro first count} {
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
    set height [[[lindex $rows 0 1] getSite] getHeight]
    lmap entry $rows {
        set band [expr {([lindex $entry 0] - $nearest) / $height}]
        if {$band < $first || $band >= $first + $count} continue
        lindex $entry 1
    }
}

# Registers go into the rows from the left, each as near the x of its pin as the cells already
# there allow, and are fixed.
proc fix_in_rows {rows wanted} {
    set row_ends {}
    foreach row $rows { dict set row_ends $row [[$row getBBox] xMin] }
    foreach entry [lsort -integer -index 0 $wanted] {
        lassign $entry pin_x flop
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
    }
}

# CAPTURE REGISTERS
# Every read output of a memory goes straight into its capture register, so these registers are
# fixed in the two rows next to the pin edge before the rest is placed. The nets between stay
# free of buffers.
set captured 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set wanted {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isInputSignal] && [is_register $flop] && [[$load getMTerm] getName] eq "D"} {
                lappend wanted [list [lindex [$iterm getAvgXY] 1] $flop]
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    fix_in_rows [pin_edge_rows $macro 0 2] $wanted
    incr captured [llength $wanted]
}
puts "capture registers fixed at the memory pins: $captured"

# LLR STORE INPUT REGISTERS
# The LLR memory sits in the south-west corner, away from the detector and the wait counter that
# drive its address. Left free, its address registers went with those into the means channel,
# two memories away, and the clock gate that they share with the store data registers spanned
# both places. Every register that reaches the memory's address, data or control pins through
# logic alone is therefore fixed in the three rows below the capture registers.
proc input_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^A_(ADDR|DIN|BM|WEN|MEN|REN)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_x [lindex [$iterm getAvgXY] 1]
        set nets [list [$iterm getNet]]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
            dict set seen [$net getName] 1
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {[is_register $inst]} {
                    if {![dict exists $found [$inst getName]]} { dict set found [$inst getName] [list $pin_x $inst] }
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
                }
            }
        }
    }
    dict values $found
}

set llrs [$block findInst u_llr_store.u_llrs.u_macro]
set wanted [input_registers $llrs]
fix_in_rows [pin_edge_rows $llrs 2 3] $wanted
puts "input registers of the LLR memory fixed below its capture registers: [llength $wanted]"

# The free core is about two fifths full, so a density near the mean keeps the channels and the
# logic column evenly filled instead of packing the logic round the macro column.
global_placement -timing_driven -routability_driven -virtual_cts -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

global_connect
save_stage global_place
