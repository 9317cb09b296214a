source flow/config.tcl
source flow/spare_plan.tcl
read_stage global_place
source flow/netlist.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# The logic is legalized first, so that the clusters are placed from where the registers will stand.
detailed_placement
write_def $build_dir/spares_legal.def

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set box [$inst getBBox]
    lappend registers [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]] $inst]
}

# CLUSTER PLACES
# A greedy cover of the registers from free points on a grid, clear of the memories and their halos
# by spare_clearance more. It works to a reach short of the rule, for the moves of legalization.
set lefs [concat $tech_lef $cell_lef $macro_lefs]
set found [exec -ignorestderr python3 scripts/spare_places.py $build_dir/spares_legal.def {*}$lefs \
    --reach [expr {$spare_reach - $spare_margin}] --keep-out [expr {$macro_halo + $spare_clearance}]]
set places [lmap line [split $found \n] { lrange $line 0 1 }]
set places [lsort -real -decreasing -index 1 [lsort -real -index 0 $places]]
puts "spare clusters: [llength $places]"

# MIX OF EACH CLUSTER
set mixes [lmap place $places { set spare_cluster }]

proc centre {entries} {
    set count [llength $entries]
    list [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / $count}]
}

# NETS OF A SPARE FLOP
proc clock_net {port} { [[ord::get_db_block] findBTerm $port] getNet }
set enable_net [[$block findBTerm scan_en] getNet]
set cfg_registers [lmap entry $registers {
    if {[clock_domain [lindex $entry 2]] eq "cfg_clk"} { set entry } else continue
}]

# BUILD
set rows {}
foreach row [$block getRows] { lappend rows [list [um [[$row getBBox] yMin]] $row] }
set rows [lsort -real -index 0 $rows]
set row_height [um [[[lindex $rows 0 1] getSite] getHeight]]
set site_width [um [[[lindex $rows 0 1] getSite] getWidth]]

proc row_at {y} {
    set best [lindex $::rows 0 1]
    foreach entry $::rows { if {[lindex $entry 0] <= $y} { set best [lindex $entry 1] } }
    return $best
}

# Every input goes to a tie cell of the cluster, at most spare_tie_fanout pins to one tie, with the
# flops' resets on the high ones. Outputs stay open but a flop's, which the scan chain takes.
proc tie_inputs {name resets others} {
    set block [ord::get_db_block]
    set pins [concat $resets $others]
    set high_count [expr {int(ceil([llength $resets] / double($::spare_tie_fanout)))}]
    set ties {}
    for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
        set index [llength $ties]
        set kind [expr {$index < $high_count ? "tiehi" : "tielo"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::spare_masters $kind]] \
            ${name}_${kind}_$index]
        set net [odb::dbNet_create $block ${name}_tie_$index]
        [output_iterm $tie] connect $net
        foreach iterm [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        lappend ties $tie
    }
    return $ties
}

proc build_cluster {name x y mix {flop_clocks core_clk}} {
    set block [ord::get_db_block]
    set cells {}
    set resets {}
    set others {}
    foreach {kind count} $mix {
        set master [[ord::get_db] findMaster [dict get $::spare_masters $kind]]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect [clock_net [lindex $flop_clocks $index]]
                [$inst findITerm SCE] connect $::enable_net
                lappend resets [$inst findITerm RESET_B]
                lappend others [$inst findITerm D]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend others $iterm }
                }
            }
            lappend cells $inst
        }
    }
    lappend cells {*}[tie_inputs $name $resets $others]
    foreach inst $cells {
        if {![is_register $inst]} { $inst setDoNotTouch 1 }
    }

    # Cells stand side by side in rows about 40 um wide, centred on the place.
    set widths [lmap inst $cells { um [[$inst getMaster] getWidth] }]
    set lines [expr {int(ceil([tcl::mathop::+ {*}$widths] / 40.0))}]
    set width [expr {[tcl::mathop::+ {*}$widths] / $lines}]
    set cursor 0.0
    set line 0
    foreach inst $cells cell_width $widths {
        if {$cursor > 0 && $cursor + $cell_width > $width + 5.0} { set cursor 0.0; incr line }
        set row [row_at [expr {$y + ($line - $lines / 2.0) * $::row_height}]]
        set cell_x [expr {round(($x - $width / 2 + $cursor) / $::site_width) * $::site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {round($cell_x * $::dbu)}] [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $cell_width}]
    }
    return [llength $cells]
}

set total 0
set index 0
foreach place $places mix $mixes {
    lassign $place x y
    set clocks core_clk
    foreach entry $cfg_registers {
        if {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y) <= $spare_reach} {
            dict for {kind count} $spare_cfg_flop { dict incr mix $kind $count }
            lappend clocks cfg_clk
            break
        }
    }
    incr total [build_cluster [format "spare_c%02d" $index] $x $y $mix $clocks]
    incr index
}

# LEGAL PLACES
# Legalization moves clusters and registers by a few microns each. A register that it takes out of
# reach, less what later stages may move it, gets a cluster of its own at its place.
proc cluster_centres {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_c([0-9]+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        dict lappend found $cluster [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    dict values [dict map {cluster points} $found { centre $points }]
}

detailed_placement
set added 0
set centres [cluster_centres]
foreach inst [lmap entry $registers { lindex $entry 2 }] {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest Inf
    foreach point $centres {
        set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    if {$nearest <= $spare_reach - $spare_settle} continue
    incr total [build_cluster [format "spare_c%02d" $index] $x $y $spare_cluster]
    lappend centres [list $x $y]
    incr index
    incr added
    puts [format "cluster for %s, %.1f um from the nearest" [$inst getName] $nearest]
}
if {$added} { detailed_placement }

# Spares stay where they are from here on, so that later legalizations move only the logic.
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
puts "spare cells: $total in $index clusters"

global_connect
save_stage spares
