source flow/config.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(CHANGE_START)
set block [ord::get_db_block]

# NETLIST EDITS
# Spare cells take the change by pin connections alone: no cell is added, removed, moved or
# resized. Each edited pin leaves its old net, a tie net for a spare input.
proc layout_name {name} { string map {[ \\[ ] \\]} $name }

set edits [open $::env(CHANGE_EDITS) r]
set changed [dict create]
set removed_pins [dict create]
set added_pins [dict create]
set created 0
set moved 0
while {[gets $edits line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [split $line " "]
    switch [lindex $words 0] {
        net {
            if {[$block findNet [lindex $words 1]] ne "NULL"} { error "net [lindex $words 1] exists already" }
            odb::dbNet_create $block [lindex $words 1]
            incr created
        }
        connect {
            lassign [lrange $words 1 end] inst_name pin_name net_name
            set inst [$block findInst [layout_name $inst_name]]
            if {$inst eq "NULL"} { error "no instance $inst_name" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "$inst_name has no pin $pin_name" }
            set net [$block findNet [layout_name $net_name]]
            if {$net eq "NULL"} { error "no net $net_name" }
            # Spares and their tie nets are dont_touch against repair; the edit lifts it for the
            # pin's move and sets it again.
            set old [$iterm getNet]
            set guarded [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {$old ne "NULL"} {
                dict set changed [$old getName] 1
                set box [$iterm getBBox]
                dict lappend removed_pins [$old getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                set old_guarded [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $old_guarded
            }
            set net_guarded [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $net_guarded
            $inst setDoNotTouch $guarded
            set box [$iterm getBBox]
            dict lappend added_pins [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst_name $pin_name]
            dict set changed [$net getName] 1
            incr moved
        }
        default { error "cannot read '$line'" }
    }
}
close $edits
puts "change: $created nets created, $moved pins moved"

# OLD WIRING
# A net whose pins changed is routed again, but one whose wiring reaches Metal5 keeps it, so that
# the grid's layer stays as it is: it is cut back from each pin it lost (scripts/cut_wires.py),
# and only the way to its new pins is routed. A tie net left without a load keeps no wiring.
proc on_metal5 {wire} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            if {[[$via getTopLayer] getName] eq "Metal5"} { return 1 }
        } elseif {[[$shape getTechLayer] getName] eq "Metal5"} {
            return 1
        }
    }
    return 0
}

set kept 0
set loose 0
set rerouted [open $build_dir/changed_nets.txt w]
set keeping [open $build_dir/kept_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    puts $rerouted $name
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr loose
        continue
    }
    if {$wire ne "NULL" && [on_metal5 $wire]} {
        puts $keeping "net $name"
        foreach box [expr {[dict exists $removed_pins $name] ? [dict get $removed_pins $name] : {}}] { puts $keeping "removed $box" }
        foreach box [expr {[dict exists $added_pins $name] ? [dict get $added_pins $name] : {}}] { puts $keeping "added $box" }
        set new_pins [lmap box [expr {[dict exists $added_pins $name] ? [dict get $added_pins $name] : {}}] { lrange $box 4 5 }]
        foreach iterm [$net getITerms] {
            if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in $new_pins} continue
            set box [$iterm getBBox]
            puts $keeping "kept [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
        incr kept
        continue
    }
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $rerouted
close $keeping
puts "change: [dict size $changed] nets changed, $kept of them with wiring, $loose tie nets left without a load"

write_db $build_dir/change_edit.odb
write_def $build_dir/change_edit.def
write_verilog $build_dir/change_edit.v
