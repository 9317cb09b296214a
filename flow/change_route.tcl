source flow/config.tcl
set ::clock_tree_built 1
read_libraries
read_def $build_dir/change_cut.def
set block [ord::get_db_block]

# HELD WIRING
# The router moves neighbours and ignores fixed wiring, so in this scratch session every net that
# keeps its wiring becomes a special net with the same shapes, which the router only avoids. Only
# the changed nets' new wiring leaves this session (scripts/splice_nets.py).
set changed [dict create]
set names [open $build_dir/changed_nets.txt r]
while {[gets $names name] >= 0} { dict set changed $name 1 }
close $names

# A net that keeps its wiring is held the same way, and routes only from where it joins that
# wiring (a pin of its own, placed on it) to its new pins.
set kept [dict create]
set keeping [open $build_dir/kept_final.txt r]
while {[gets $keeping line] >= 0} {
    set words [split $line " "]
    switch [lindex $words 0] {
        net { set name [lindex $words 1]; dict set kept $name {} }
        added { dict lappend kept $name [lrange $words 5 6] }
    }
}
close $keeping

# The held wiring of a kept net leaves a gap round each join, so that the join's pin, on the branch
# net, touches no shape of another net in this session.
set join_gap 500
set gaps [dict create]
set joins [open $build_dir/join_pins.txt r]
while {[gets $joins line] >= 0} {
    lassign [split $line " "] name layer_name x1 y1 x2 y2 kind
    dict lappend gaps $name [list $layer_name [expr {$x1 - $join_gap}] [expr {$y1 - $join_gap}] \
        [expr {$x2 + $join_gap}] [expr {$y2 + $join_gap}]]
}
close $joins

proc gapped {gaps layer_name x_min y_min x_max y_max} {
    set pieces [list [list $x_min $y_min $x_max $y_max]]
    foreach gap $gaps {
        lassign $gap gap_layer gx1 gy1 gx2 gy2
        if {$gap_layer ne $layer_name} continue
        set next {}
        foreach piece $pieces {
            lassign $piece px1 py1 px2 py2
            if {$px2 <= $gx1 || $gx2 <= $px1 || $py2 <= $gy1 || $gy2 <= $py1} { lappend next $piece; continue }
            if {$px1 < $gx1} { lappend next [list $px1 $py1 $gx1 $py2] }
            if {$gx2 < $px2} { lappend next [list $gx2 $py1 $px2 $py2] }
            if {$py1 < $gy1} { lappend next [list [expr {max($px1, $gx1)}] $py1 [expr {min($px2, $gx2)}] $gy1] }
            if {$gy2 < $py2} { lappend next [list [expr {max($px1, $gx1)}] $gy2 [expr {min($px2, $gx2)}] $py2] }
        }
        set pieces $next
    }
    return $pieces
}

set held 0
set boxes 0
set unrouted {}
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]] && ![dict exists $kept [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted [$net getName] }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set net_gaps [expr {[dict exists $gaps [$net getName]] ? [dict get $gaps [$net getName]] : {}}]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[llength $net_gaps] > 0} {
            set box [$shape getBox]
            set layers [expr {[$shape isVia] ? [lmap layer [list [[$shape getTechVia] getBottomLayer] [[$shape getTechVia] getTopLayer]] { $layer getName }] : [list [[$shape getTechLayer] getName]]}]
            set cut 0
            foreach layer_name $layers {
                if {[gapped $net_gaps $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { set cut 1 }
            }
            if {$cut && [$shape isVia]} continue
            if {$cut} {
                foreach piece [gapped $net_gaps [lindex $layers 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    lassign $piece x_min y_min x_max y_max
                    if {$x_max - $x_min < 2 || $y_max - $y_min < 2} continue
                    if {($x_max - $x_min) % 2 && ($y_max - $y_min) % 2} { incr x_max }
                    odb::dbSBox_create $swire [$shape getTechLayer] $x_min $y_min $x_max $y_max NONE
                }
                continue
            }
        }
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

# CLOCK NETS
# The tree must not get slower: a new wire on the track beside a clock wire adds to its load
# (release 1.3's first layout put an operand net along a clock gate's output for 8.4 um, and that
# gate's output slew rose by 3.2 ps at the slow corner). The clock gates drive their branch from a
# cell of drive 1 and hold the tree's slowest pins, so the wiring of each net that a clock gate
# drives keeps the next track on each side free of new wiring on Metal2 to Metal4, by an
# obstruction of this session. A halo round every clock net left the first round with 16
# violations after 20 minutes.
set halo {Metal2 {480 0} Metal3 {0 420} Metal4 {480 0}}
set halos {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} continue
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    if {!$gated} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {![dict exists $halo [$layer getName]]} continue
            lassign [dict get $halo [$layer getName]] dx dy
            lappend halos [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
    }
}
puts "change route: [llength $halos] wire shapes of clock gates' outputs keep a free track on each side"

# Each kept net's new pins route as a net of their own, from a pin placed on the kept wiring where
# they join it; scripts/splice_nets.py adds that wiring to the kept net's.
set branches [open $build_dir/branch_nets.txt w]
set branch_nets [dict create]
dict for {name pins} $kept {
    if {[llength $pins] == 0} continue
    set net [$block findNet $name]
    set branch [odb::dbNet_create $block change_branch_[dict size $branch_nets]]
    dict set branch_nets $name $branch
    puts $branches "[$branch getName] $name"
    foreach iterm [$net getITerms] {
        set pair [list [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]]
        if {$pair in $pins} {
            $iterm disconnect
            $iterm connect $branch
        }
    }
}
close $branches

set joins [open $build_dir/join_pins.txt r]
set pseudo {}
while {[gets $joins line] >= 0} {
    lassign [split $line " "] name layer_name x1 y1 x2 y2 kind
    set branch [dict get $branch_nets $name]
    set term [odb::dbBTerm_create $branch join_[llength $pseudo]]
    $term setIoType INOUT
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer $layer_name] $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    lappend pseudo $term
}
close $joins
puts "change route: [dict size $kept] nets route from [llength $pseudo] joins to their new pins"
if {[llength $unrouted] > 0} { error "nets without wiring outside the change: [lrange $unrouted 0 9]" }

# ROUTING
# Metal5 and above stay as they are, so the changed nets route on Metal2 to Metal4 with pin access
# on Metal1.
set_routing_layers -signal Metal2-Metal4
source $platform/setRC.tcl
# The global router would repair antennas with diodes, which are cells.
set_dont_use {sg13g2_antennanp}
global_route -guide_file $build_dir/change_route.guide -congestion_report_file $build_dir/change_congestion.rpt -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
    -output_drc $build_dir/change_drc.rpt -droute_time_limit 1200 -verbose 1

# ANTENNAS
# Long new wires are bridged on the layer above; no diode may be added (dont_use above). The
# ratios are judged again on the spliced layout, where a round moves the spares or joins of a net
# that still breaks them.
check_antennas -report_file $build_dir/change_antenna_first.rpt
repair_antennas sg13g2_antennanp -jumper_only
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 \
    -output_drc $build_dir/change_drc.rpt -droute_time_limit 1200 -verbose 1
check_antennas -report_file $build_dir/change_antenna.rpt

# The held shapes stay behind: DEF cannot write some of them as special wiring, and only the
# changed nets' wiring is taken from here.
foreach term $pseudo { odb::dbBTerm_destroy $term }
foreach obstruction $halos { odb::dbObstruction_destroy $obstruction }
write_db $build_dir/change_route_held.odb
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $build_dir/change_route.def
