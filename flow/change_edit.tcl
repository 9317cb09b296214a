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
                set old_guarded [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $old_guarded
            }
            $iterm connect $net
            $inst setDoNotTouch $guarded
            dict set changed [$net getName] 1
            incr moved
        }
        default { error "cannot read '$line'" }
    }
}
close $edits
puts "change: $created nets created, $moved pins moved"

# OLD WIRING
# A net whose pins changed is routed again; a tie net left without a load is removed.
set removed 0
set rerouted [open $build_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
        foreach inst $drivers { $inst setDoNotTouch 0 }
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
        foreach inst $drivers { $inst setDoNotTouch 1 }
        incr removed
        continue
    }
    puts $rerouted $name
}
close $rerouted
puts "change: [expr {[dict size $changed] - $removed}] nets to route, $removed tie nets removed"

write_db $build_dir/change_edit.odb
write_def $build_dir/change_edit.def
write_verilog $build_dir/change_edit.v
