source flow/config.tcl
set ::clock_tree_built 1
read_libraries
read_db $build_dir/change_edit.odb
set block [ord::get_db_block]

# HELD WIRING
# The router moves neighbours and ignores fixed wiring, so in this scratch session every net that
# keeps its wiring becomes a special net with the same shapes, which the router only avoids. Only
# the changed nets' new wiring leaves this session (scripts/splice_nets.py).
set changed [dict create]
set names [open $build_dir/changed_nets.txt r]
while {[gets $names name] >= 0} { dict set changed $name 1 }
close $names

set held 0
set boxes 0
set unrouted {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            # A special wire must be even in one direction at least, so a patch that is odd in
            # both is held as two overlapping boxes, each 1 nm narrower.
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x_min y_min x_max y_max
            set layer [$shape getTechLayer]
            if {($x_max - $x_min) % 2 && ($y_max - $y_min) % 2} {
                odb::dbSBox_create $swire $layer $x_min $y_min [expr {$x_max - 1}] $y_max NONE
                odb::dbSBox_create $swire $layer [expr {$x_min + 1}] $y_min $x_max $y_max NONE
            } else {
                odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max NONE
            }
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "change route: $held nets held as special wiring, $boxes shapes"
if {[llength $unrouted] > 0} { error "nets without wiring outside the change: [lrange $unrouted 0 9]" }

# ROUTING
# Metal5 and above stay as they are, so the changed nets route on Metal2 to Metal4 with pin access
# on Metal1.
set_routing_layers -signal Metal2-Metal4
source $platform/setRC.tcl
global_route -guide_file $build_dir/change_route.guide -congestion_report_file $build_dir/change_congestion.rpt -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
    -output_drc $build_dir/change_drc.rpt -droute_time_limit 1200 -verbose 1

# ANTENNAS
# No diode may be added, so long new wires are bridged on the layer above.
check_antennas -report_file $build_dir/change_antenna_first.rpt
repair_antennas sg13g2_antennanp -jumper_only
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
    -output_drc $build_dir/change_drc.rpt -droute_time_limit 1200 -verbose 1
check_antennas -report_file $build_dir/change_antenna.rpt

# The held shapes stay behind: DEF cannot write some of them as special wiring, and only the
# changed nets' wiring is taken from here.
write_db $build_dir/change_route_held.odb
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $build_dir/change_route.def
