source flow/config.tcl
read_libraries
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set fault $::env(FAULT)
if {$fault ni {floorplan cluster floating}} { error "no fault copy named $fault" }

# FLIPPED MACRO AND SHIFTED PIN
if {$fault eq "floorplan"} {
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
}

# REMOVED CLUSTER
# Every cell of one spare cluster goes. Its flops leave their chains as an ECO would take them out,
# with the next SCD on the previous net, so that only the spare checks see the loss.
if {$fault eq "cluster"} {
    set cluster spare_c20
    set removed [lmap inst [$block getInsts] { if {[string match ${cluster}_* [$inst getName]]} { set inst } else continue }]
    if {![llength $removed]} { error "no cell of $cluster in $::env(CHECK_DEF)" }
    set nets {}
    foreach inst $removed {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set previous [[$inst findITerm SCD] getNet]
            set next [[$inst findITerm Q] getNet]
            if {$previous eq "NULL" || $next eq "NULL"} { error "[$inst getName] is not on a chain" }
            foreach iterm [$next getITerms] {
                if {[$iterm getInst] ne $inst} { $iterm connect $previous }
            }
            foreach term [$next getBTerms] { $term connect $previous }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match ${cluster}_* [$net getName]]} { dict set nets $net 1 }
        }
        odb::dbInst_destroy $inst
    }
    foreach net [dict keys $nets] { odb::dbNet_destroy $net }
    puts "removed [llength $removed] cells and [dict size $nets] nets of $cluster"
}

# FLOATING INPUT
if {$fault eq "floating"} {
    set inst [$block findInst spare_c20_nand2_0]
    if {$inst eq "NULL"} { error "no spare_c20_nand2_0 in $::env(CHECK_DEF)" }
    set iterm [$inst findITerm B]
    if {[$iterm getNet] eq "NULL"} { error "spare_c20_nand2_0 B is already open" }
    puts "spare_c20_nand2_0 B leaves [[$iterm getNet] getName]"
    $iterm disconnect
}

write_def $::env(FAULT_DEF)
