source flow/config.tcl
read_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# Turn the second burst macro's pins away from its channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_burst1* [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        set before [list [$box xMin] [$box yMin]]
        $inst setOrient R0
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        $inst setLocation [expr {$x + [lindex $before 0] - [$box xMin]}] [expr {$y + [lindex $before 1] - [$box yMin]}]
        $inst setPlacementStatus FIRM
    }
}

# Move one copy pin up by a track, so that it no longer meets its feed pin.
set pin [lindex [[$block findBTerm {feed_out_data[3]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {round(0.42 * [$block getDbUnitsPerMicron])}]
set moved [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$moved

write_def $::env(FAULT_DEF)
