# FILL AS WIRING
# The extraction reads wires and special wires, not fill. add_fill_wiring puts the drawn fill of the
# metal layers (scripts/fill.py --rects) into the open database as the special wiring of one net
# that nothing connects to, so that an extraction counts the fill's capacitance as capacitance to
# ground: more than the floating fill of the layout adds, never less.
proc add_fill_wiring {rects_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set net [odb::dbNet_create $block FILL_FLOATING]
    $net setSpecial
    $net setSigType GROUND
    set wire [odb::dbSWire_create $net ROUTED]
    set count 0
    set layers [dict create]
    set rects [open $rects_file r]
    while {[gets $rects line] >= 0} {
        lassign $line name x1 y1 x2 y2
        if {![dict exists $layers $name]} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} { error "fill layer $name is not in the technology" }
            dict set layers $name $layer
        }
        odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 NONE
        incr count
    }
    close $rects
    if {$count == 0} { error "no fill rectangle in $rects_file" }
    puts "fill as wiring: $count rectangles on [join [dict keys $layers] {, }]"
}
