source flow/config.tcl
read_libraries
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Routed picture: the signal layers over the cells
if {[info exists ::env(PICTURE_ROUTED)]} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        gui::set_display_controls "Layers/$layer" visible true
    }
}

# Congestion map: every gcell over capacity after global routing is drawn as a box on TopMetal2,
# which the design leaves empty, in this session only.
if {[info exists ::env(PICTURE_CONGESTION)]} {
    set layer [[$block getTech] findLayer TopMetal2]
    set stream [open $::env(PICTURE_CONGESTION)]
    while {[gets $stream line] >= 0} {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> left bottom right top]} {
            odb::dbObstruction_create $block $layer {*}[lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]
        }
    }
    close $stream
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible true
}

# Spare cells: each is drawn as a box 4 um larger all round on TopMetal2, in this session only.
if {[info exists ::env(PICTURE_SPARES)]} {
    set layer [[$block getTech] findLayer TopMetal2]
    set grow [expr {round(4 * $dbu)}]
    foreach inst [$block getInsts] {
        if {![string match spare_c* [$inst getName]]} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    }
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible true
}

# Metal-only change: the wiring of the changed nets alone, and each spare that the change uses as a
# box 4 um larger all round on TopMetal2, in this session only.
if {[info exists ::env(PICTURE_CHANGED_NETS)]} {
    set changed [dict create]
    set stream [open $::env(PICTURE_CHANGED_NETS)]
    while {[gets $stream name] >= 0} { dict set changed $name 1 }
    close $stream
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set layer [[$block getTech] findLayer TopMetal2]
    set grow [expr {round(4 * $dbu)}]
    set stream [open $::env(PICTURE_USED_SPARES)]
    while {[gets $stream line] >= 0} {
        set inst [$block findInst [lindex $line 0]]
        if {[string match spare_c* [lindex $line 0]] && $inst ne "NULL"} {
            set box [$inst getBBox]
            odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
        }
    }
    close $stream
    foreach layer_name {Metal2 Metal3 Metal4 TopMetal2} {
        gui::set_display_controls "Layers/$layer_name" visible true
    }
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/Metal1" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
}

set die [$block getDieArea]
set width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width $::env(PICTURE_PNG)
exit
