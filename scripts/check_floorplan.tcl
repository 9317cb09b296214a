source flow/config.tcl
source flow/netlist.tcl
read_libraries
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {check problems} {
    if {[llength $problems]} {
        incr ::failures
        puts "FAIL $check: [llength $problems] problem(s)"
        foreach problem [lrange $problems 0 9] { puts "    $problem" }
    } else {
        puts "PASS $check"
    }
}

proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die - - die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

# OUTLINE
set problems {}
if {abs($die_top / $die_right - 1.3) > 0.001} { lappend problems "height over width is [expr {$die_top / $die_right}]" }
if {abs($die_right - $die_width) > 0.01} { lappend problems "die width $die_right, settings say $die_width" }
report outline $problems

# MACROS
set macro_plan {
    u_burst0 R0
    u_burst1 MX
    u_means  R0
    u_covs   R0
    u_llrs   R0
}
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 5} { lappend problems "[llength $macros] macros, not 5" }
set placed {}
foreach {key orient} $macro_plan {
    set found [lmap inst $macros { if {[string match "*$key*" [$inst getName]]} { set inst } else { continue } }]
    if {[llength $found] != 1} { lappend problems "$key: [llength $found] macros match"; continue }
    set inst [lindex $found 0]
    lassign [box_um [$inst getBBox]] left bottom right top
    dict set placed $key [list $left $bottom $right $top]
    if {[$inst getOrient] ne $orient} { lappend problems "$key is [$inst getOrient], not $orient" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$key is [$inst getPlacementStatus]" }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} { lappend problems "$key is off the 5 nm grid" }
    if {$left < $core_left - 1e-6 || $right > $core_right + 1e-6 || $bottom < $core_bottom - 1e-6 || $top > $core_top + 1e-6} {
        lappend problems "$key leaves the core"
    }
    if {$left - $core_left > $macro_halo + 0.5} { lappend problems "$key stands [expr {$left - $core_left}] um off the west edge" }
}
set order [dict keys $placed]
for {set index 1} {$index < [llength $order]} {incr index} {
    set upper [lindex $order [expr {$index - 1}]]
    set lower [lindex $order $index]
    if {[lindex [dict get $placed $lower] 3] > [lindex [dict get $placed $upper] 1]} {
        lappend problems "$lower is not south of $upper"
    }
}
foreach {upper lower planned} [list u_burst0 u_burst1 $burst_channel u_means u_covs $means_channel u_covs u_llrs $covs_channel] {
    if {![dict exists $placed $upper] || ![dict exists $placed $lower]} continue
    set height [expr {[lindex [dict get $placed $upper] 1] - [lindex [dict get $placed $lower] 3]}]
    if {$height < $planned - 1.0} { lappend problems "channel under $upper is $height um, planned $planned" }
}
report "macros (placement, orientation, order, channels)" $problems

# KEEP-OUTS
set problems {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    lassign [box_um [$inst getBBox]] left bottom right top
    set area [expr {($right - $left) * ($top - $bottom)}]
    if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + $area}]
    foreach {key box} $placed {
        lassign $box macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $macro_halo + 1e-3 && $left < $macro_right + $macro_halo - 1e-3 &&
            $top > $macro_bottom - $macro_halo + 1e-3 && $bottom < $macro_top + $macro_halo - 1e-3} {
            lappend problems "[$inst getName] lies within the keep-out of $key"
        }
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] left bottom right top
    foreach {key box} $placed {
        lassign $box macro_left macro_bottom macro_right macro_top
        if {abs($left - ($macro_left - $macro_halo)) < 0.01 && abs($top - ($macro_top + $macro_halo)) < 0.01} { incr blocked }
    }
}
if {$blocked != [dict size $placed]} { lappend problems "$blocked macro halos are blocked, not [dict size $placed]" }
report "keep-outs ($macro_halo um round each macro)" $problems

# UTILIZATION
# Cells and macros over the core: 56 percent at the floorplan, before placement adds buffers.
set problems {}
set placed_utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
    set start_area 0.0
    set stream [open $::env(CHECK_FLOORPLAN_DEF)]
    set in_components 0
    while {[gets $stream line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            set master [[ord::get_db] findMaster $master_name]
            set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    close $stream
    set start_utilization [expr {100 * $start_area / $core_area}]
    if {abs($start_utilization - 56.0) > 1.0} { lappend problems [format "floorplan utilization %.2f%%, planned 56%%" $start_utilization] }
    puts [format "CHECK floorplan utilization %.2f%%" $start_utilization]
}
if {$placed_utilization > 64.0} { lappend problems [format "placed utilization %.2f%% leaves too little for the tree and repair" $placed_utilization] }
puts [format "CHECK placed utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $placed_utilization $cell_area $macro_area $core_area]
report utilization $problems

# PINS
proc pin_box {term} {
    set pin [lindex [$term getBPins] 0]
    if {$pin eq ""} { return {} }
    set box [lindex [$pin getBoxes] 0]
    list [[$box getTechLayer] getName] {*}[box_um $box]
}

proc edge_of {shape} {
    lassign $shape layer left bottom right top
    if {$left < 0.01} { return west }
    if {$right > $::die_right - 0.01} { return east }
    if {$bottom < 0.01} { return south }
    if {$top > $::die_top - 0.01} { return north }
    return inside
}

set sides {
    feed_in_* west feed_out_* east sym_out_* south llr_in_* south
    reg_* north scan_* north test_mode north core_* north cfg_* north
}
set problems {}
lassign [dict get $placed u_burst0] - burst0_bottom
lassign [dict get $placed u_burst1] - - - burst1_top
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set shape [pin_box $term]
    if {![llength $shape]} { lappend problems "$name has no pin"; continue }
    set edge [edge_of $shape]
    set wanted ""
    foreach {pattern side} $sides { if {[string match $pattern $name]} { set wanted $side; break } }
    if {$edge ne $wanted} { lappend problems "$name is on the $edge edge, planned $wanted" }
    set layer [lindex $shape 0]
    set wanted_layer [expr {$edge in {west east} ? $horizontal_pin_layer : $vertical_pin_layer}]
    if {$layer ne $wanted_layer} { lappend problems "$name is on $layer, not $wanted_layer" }
    if {[string match feed_* $name] && ([lindex $shape 2] < $burst1_top || [lindex $shape 4] > $burst0_bottom)} {
        lappend problems "$name lies outside the burst channel"
    }
    if {$name in {core_clk cfg_clk}} {
        set middle [expr {([lindex $shape 1] + [lindex $shape 3]) / 2}]
        if {abs($middle - $die_right / 2) > 0.05 * $die_right} { lappend problems "$name enters [expr {$middle - $die_right / 2}] um off the middle" }
    }
}
report "pin edges and layers" $problems

# FEED MIRROR
# Each copy pin on the east edge matches its feed pin on the west edge in layer, offset and size.
set problems {}
set pairs 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match feed_in_* $name]} continue
    set partner [$block findBTerm [string map {feed_in_ feed_out_} $name]]
    if {$partner eq "NULL"} { lappend problems "$name has no partner"; continue }
    lassign [pin_box $term] west_layer west_left west_bottom west_right west_top
    lassign [pin_box $partner] east_layer east_left east_bottom east_right east_top
    if {$west_layer ne $east_layer || abs($west_bottom - $east_bottom) > 1e-6 || abs($west_top - $east_top) > 1e-6 ||
        abs($west_left) > 1e-6 || abs($east_right - $die_right) > 1e-6 ||
        abs(($west_right - $west_left) - ($east_right - $east_left)) > 1e-6} {
        lappend problems "$name and [$partner getName] differ"
    }
    incr pairs
}
if {$pairs != 38} { lappend problems "$pairs feed pin pairs, not 38" }
report "feed pins mirrored west to east" $problems

# The routed layout has hold buffers in the chains and wires on every layer; its chains and layers
# are judged on the placed design and by sign-off, and only the rest is checked here.
set routed [info exists ::env(CHECK_ROUTED)]
if {$routed} {
    puts "SKIP scan chains and routing layers: checked on the placed design"
} else {
    # SCAN CHAINS
    set problems {}
    set seen {}
    set plain {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[is_scan_flop $inst]} { dict set seen $inst 0 }
        if {[regexp {^sg13g2_(df|dl)} $name]} { lappend plain [$inst getName] }
    }
    if {[llength $plain]} { lappend problems "registers without scan: [llength $plain], such as [lindex $plain 0]" }
    for {set index 0} {$index < $scan_chains} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set domains {}
        set last ""
        while 1 {
            set next [lmap load [loads_through_buffers $net] {
                if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"} { set load } else { continue }
            }]
            if {[llength $next] != 1} break
            set inst [[lindex $next 0] getInst]
            if {[dict get $seen $inst]} { lappend problems "chain $index passes [$inst getName] twice"; break }
            dict set seen $inst 1
            dict set domains [clock_domain $inst] 1
            set last $inst
            incr length
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} { lappend problems "chain $index stops at [$inst getName]"; break }
        }
        set ends [lmap load [loads_through_buffers $net] { if {[string match *dbBTerm* $load]} { $load getName } else { continue } }]
        if {"scan_out\[$index\]" ni $ends} { lappend problems "chain $index does not reach scan_out\[$index\]" }
        set wanted [expr {$index == $cfg_chain ? "cfg_clk" : "core_clk"}]
        if {[dict keys $domains] ne [list $wanted]} { lappend problems "chain $index runs on [dict keys $domains], not $wanted" }
        if {$last ne "" && [first_stage $last]} { lappend problems "chain $index ends on a synchronizer's first stage [$last getName]" }
        puts "CHECK chain $index: $length flops on [dict keys $domains]"
    }
    set missed [llength [lmap {inst used} $seen { if {!$used} { set inst } else { continue } }]]
    if {$missed} { lappend problems "$missed scan flops are on no chain" }
    report "scan chains" $problems

    # ROUTING LAYERS
    # Nothing above Metal5 carries a signal, nothing is drawn on TopMetal2, and Metal5 supply straps
    # stand only over the macros, never along a channel.
    set problems {}
    lassign [split $signal_layers -] - top_signal_layer
    if {$top_signal_layer ne "Metal5"} { lappend problems "signals are allowed up to $top_signal_layer" }
    set top_level [[[$block getTech] findLayer Metal5] getRoutingLevel]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL"} continue
                    set layer_name [$layer getName]
                    if {$layer_name eq "TopMetal2"} { lappend problems "[$net getName] has a shape on TopMetal2" }
                    if {$layer_name ne "Metal5" || [$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} continue
                    lassign [box_um $shape] left bottom right top
                    set over 0
                    foreach {key box} $placed {
                        lassign $box macro_left macro_bottom macro_right macro_top
                        if {$bottom >= $macro_bottom - 0.01 && $top <= $macro_top + 0.01 && $left >= $macro_left - 0.01 && $right <= $macro_right + 0.01} { set over 1 }
                    }
                    if {!$over} { lappend problems "a Metal5 strap of [$net getName] at y [format %.2f $bottom] is not over a macro" }
                }
            }
        } else {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            foreach {layer_name} [lsort -unique [lmap shape [$wire getShapes] {
                if {[$shape isVia]} continue
                [$shape getTechLayer] getName
            }]] {
                if {[[[$block getTech] findLayer $layer_name] getRoutingLevel] > $top_level} { lappend problems "[$net getName] is routed on $layer_name" }
            }
        }
    }
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set layer [lindex [pin_box $term] 0]
        if {$layer ne "" && [[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} { lappend problems "[$term getName] has a pin on $layer" }
    }
    report "routing layers" $problems
}

# SPARE CELLS
source flow/spare_plan.tcl
source flow/spare_regions.tcl

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Names, masters and the base mix. Repair may resize a spare flop, so any drive strength of
# sg13g2_sdfrbpq passes for it.
set problems {}
set spares {}
set clusters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_c([0-9]{2})_([a-z0-9]+)_[0-9]+$} $name -> cluster kind] || ![dict exists $spare_masters $kind]} {
        lappend problems "$name names no cluster and kind of the plan"
        continue
    }
    set master [[$inst getMaster] getName]
    set planned [dict get $spare_masters $kind]
    if {$master ne $planned && !($kind eq "flop" && [string match sg13g2_sdfrbpq_* $master])} {
        lappend problems "$name is $master, not $planned"
    }
    dict set spares $inst [list $cluster $kind]
    dict lappend clusters $cluster $inst
}
if {![dict size $spares]} { lappend problems "no spare cells found" }
dict for {cluster insts} $clusters {
    set mix {}
    foreach inst $insts { dict incr mix [lindex [dict get $spares $inst] 1] }
    dict for {kind count} $spare_cluster {
        if {![dict exists $mix $kind] || [dict get $mix $kind] < $count} { lappend problems "cluster $cluster lacks a $kind of the base mix" }
    }
}
puts "CHECK spares: [dict size $spares] cells in [dict size $clusters] clusters"
report "spare names, masters and base mix" $problems

# SPARES BY REGION
# Bands above and below the memory column, the east column beyond its east edge and halo, and a
# channel under each memory west of that edge. The lowest memory is narrower than the others, and
# the room east of it belongs to the south band. A cluster counts where its centroid lies, since
# legalization spreads the cells of one at a region's edge across it.
set channel_names {u_burst0 burst_channel u_burst1 burst_gap u_means means_channel u_covs covs_channel}
set problems {}
set memories [lsort -real -decreasing -index 4 [lmap {key box} $placed { list $key {*}$box }]]
if {[llength $memories] != 5} { lappend problems "regions need five memories, [llength $memories] are placed" }
set column_top [tcl::mathfunc::max {*}[lmap memory $memories { lindex $memory 4 }]]
set column_bottom [tcl::mathfunc::min {*}[lmap memory $memories { lindex $memory 2 }]]
set column_east [expr {[tcl::mathfunc::max {*}[lmap memory $memories { lindex $memory 3 }]] + $macro_halo}]
set cluster_centres {}
dict for {cluster insts} $clusters {
    set points [lmap inst $insts { centre $inst }]
    dict set cluster_centres $cluster [list \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
}
set counts {}
dict for {inst entry} $spares {
    lassign [box_um [$inst getBBox]] left bottom right top
    lassign [dict get $cluster_centres [lindex $entry 0]] x y
    set region ""
    foreach memory $memories {
        lassign $memory key macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $macro_halo + 1e-3 && $left < $macro_right + $macro_halo - 1e-3 &&
            $top > $macro_bottom - $macro_halo + 1e-3 && $bottom < $macro_top + $macro_halo - 1e-3} {
            lappend problems "[$inst getName] lies within the keep-out of $key"
            set region "strip of $key"
            break
        }
    }
    if {$region eq "" && $y >= $column_top} {
        set region north_band
    } elseif {$region eq "" && $y < $column_bottom} {
        set region south_band
    } elseif {$region eq "" && $x >= $column_east} {
        set region east_column
    } elseif {$region eq ""} {
        for {set index 0} {$index < [llength $memories]} {incr index} {
            lassign [lindex $memories $index] key - macro_bottom
            if {$y >= $macro_bottom} {
                set region [expr {$index == [llength $memories] - 1 ? "south_band" : "beside $key"}]
                break
            }
            if {$y >= [lindex $memories [expr {$index + 1}] 4]} {
                set region [expr {[dict exists $channel_names $key] ? [dict get $channel_names $key] : "under $key"}]
                break
            }
        }
    }
    dict incr counts [list $region [lindex $entry 1]]
}
set planned_counts {}
dict for {region mix} $spare_regions {
    dict for {kind count} $mix { dict set planned_counts [list $region $kind] $count }
}
if {![dict size $planned_counts]} { lappend problems "the plan holds no spare regions" }
foreach pair [lsort -unique [concat [dict keys $counts] [dict keys $planned_counts]]] {
    set found [expr {[dict exists $counts $pair] ? [dict get $counts $pair] : 0}]
    set wanted [expr {[dict exists $planned_counts $pair] ? [dict get $planned_counts $pair] : 0}]
    if {$found != $wanted} { lappend problems "[join $pair { }]: $found, planned $wanted" }
}
set regions [dict keys $spare_regions]
foreach pair [dict keys $counts] {
    if {[lindex $pair 0] ni $regions} { lappend regions [lindex $pair 0] }
}
foreach region $regions {
    set line {}
    foreach kind [dict keys $spare_masters] {
        if {[dict exists $counts [list $region $kind]]} { lappend line $kind [dict get $counts [list $region $kind]] }
    }
    puts "CHECK spares in $region: $line"
}
report "spare cells by region" $problems

# REACH
# Manhattan distance from each register's centre to the centroid of a cluster's cells.
set problems {}
set cluster_centres {}
dict for {cluster insts} $clusters {
    set points [lmap inst $insts { centre $inst }]
    dict set cluster_centres $cluster [list \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
}
set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst] && ![dict exists $spares $inst]} { lappend registers $inst }
}
if {![llength $registers]} { lappend problems "no registers found" }
if {![dict size $cluster_centres]} { lappend problems "no clusters to reach" }
set worst -1.0
set worst_register ""
set reach_of {}
foreach inst $registers {
    lassign [centre $inst] x y
    set nearest Inf
    dict for {cluster point} $cluster_centres {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $nearest} { set nearest $distance }
        if {$distance <= $spare_reach} { dict lappend reach_of $cluster $inst }
    }
    if {$nearest > $spare_reach} { lappend problems [format "%s is %.1f um from the nearest cluster" [$inst getName] $nearest] }
    if {$nearest > $worst} { set worst $nearest; set worst_register [$inst getName] }
}
puts [format "CHECK spare reach: %d registers, worst %.1f um (%s), limit %.1f um" [llength $registers] $worst $worst_register $spare_reach]
report "every register within reach of a spare cluster" $problems

# USED SPARES
# A metal-only change lists the spares that it takes (scripts/operand_patch.py). Exactly those are
# held to their new use: at least one input off the ties and the output driving a load. An input
# may stay on a low tie only as the constant of a multiplexer or an OR2 (a multiplexer's A0 low
# makes it an AND, its S and A1 low or an OR2's B low make a buffer); any other input on a tie
# fails. The checks below then hold every other spare tied and open.
set used {}
if {[info exists ::env(CHECK_SPARES_USED)]} {
    set problems {}
    set listed -1
    set stream [open $::env(CHECK_SPARES_USED)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^spares used: ([0-9]+) } $line -> listed]} continue
        if {[regexp {^(#|[a-z][a-z ]*: )} $line] || [string trim $line] eq ""} continue
        if {![regexp {^(spare_\S+) ([a-z0-9]+) [0-9]+ } $line -> name kind]} {
            lappend problems "unread line in the list: $line"
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $spares $inst]} { lappend problems "$name is listed but is no spare of the layout"; continue }
        if {[dict exists $used $inst]} { lappend problems "$name is listed twice"; continue }
        if {[lindex [dict get $spares $inst] 1] ne $kind || $kind in {tielo tiehi flop}} { lappend problems "$name is listed as a $kind"; continue }
        dict set used $inst 1
    }
    close $stream
    if {$listed != [dict size $used]} { lappend problems "the list counts $listed spares and names [dict size $used]" }
    set held_low 0
    dict for {inst -} $used {
        set kind [lindex [dict get $spares $inst] 1]
        set signals 0
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} { lappend problems "[$inst getName] $pin floats"; continue }
                set tie ""
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [dict exists $spares [$driver getInst]] &&
                        [lindex [dict get $spares [$driver getInst]] 1] in {tielo tiehi}} {
                        set tie [$driver getInst]
                    }
                }
                if {$tie eq ""} {
                    incr signals
                } elseif {[lindex [dict get $spares $tie] 1] eq "tielo" && $kind in {mux2 or2}} {
                    incr held_low
                } else {
                    lappend problems "[$inst getName] $pin is still on the tie [$tie getName]"
                }
            } elseif {[$iterm isOutputSignal]} {
                if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                    lappend problems "[$inst getName] $pin drives nothing"
                }
            }
        }
        if {$signals == 0} { lappend problems "[$inst getName] takes no signal: every input is on a tie" }
    }
    puts "CHECK spares used: [dict size $used] of $listed listed in $::env(CHECK_SPARES_USED), $held_low inputs held low as constants"
    report "used spares off the ties and driving" $problems
}

# TIED INPUTS
# Each input of a gate, and D and RESET_B of a flop, hangs on a tie of its own cluster, RESET_B on
# a high one. The flop's other inputs only need a net here; the clock, scan enable and chain
# checks below and above hold where they go.
set problems {}
set tie_nets {}
dict for {inst entry} $spares {
    lassign $entry cluster kind
    if {[dict exists $used $inst]} continue
    if {$kind in {tielo tiehi}} {
        set out [output_iterm $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} { dict set tie_nets [$out getNet] 1 }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} { lappend problems "[$inst getName] $pin floats"; continue }
        if {$kind eq "flop" && $pin ni {D RESET_B}} continue
        set drivers [lmap driver [$net getITerms] { if {[$driver isOutputSignal]} { set driver } else continue }]
        set tie [expr {[llength $drivers] == 1 ? [[lindex $drivers 0] getInst] : ""}]
        if {$tie eq "" || [llength [$net getBTerms]] || ![dict exists $spares $tie] ||
            [lindex [dict get $spares $tie] 0] ne $cluster || [lindex [dict get $spares $tie] 1] ni {tielo tiehi}} {
            lappend problems "[$inst getName] $pin is on [$net getName], not on a tie of cluster $cluster"
            continue
        }
        dict set tie_nets $net 1
        if {$pin eq "RESET_B" && [lindex [dict get $spares $tie] 1] ne "tiehi"} { lappend problems "[$inst getName] RESET_B is tied low" }
    }
}
foreach net [dict keys $tie_nets] {
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $spare_tie_fanout} { lappend problems "[$net getName] has $loads loads, above $spare_tie_fanout" }
}
report "spare inputs tied" $problems

# OPEN OUTPUTS
# A gate's output has no load; a flop's Q feeds only the scan path, its clock comes from a clock
# port and its scan enable from scan_en, through buffers and clock gates.
set problems {}
dict for {inst entry} $spares {
    lassign $entry cluster kind
    if {$kind in {tielo tiehi} || [dict exists $used $inst]} continue
    if {$kind ne "flop"} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                lappend problems "[$inst getName] [[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {![string match scan_out* [$load getName]]} { lappend problems "[$inst getName] Q reaches the port [$load getName]" }
            } elseif {[[$load getMTerm] getName] ne "SCD" || ![is_scan_flop [$load getInst]]} {
                lappend problems "[$inst getName] Q reaches [[$load getInst] getName] [[$load getMTerm] getName]"
            }
        }
    }
    set domain [clock_domain $inst]
    if {$domain ni {core_clk cfg_clk}} { lappend problems "[$inst getName] CLK is not clocked from core_clk or cfg_clk" }
    # Repair may buffer scan_en with inverter pairs, so inverters count as long as they pair up.
    set net [[$inst findITerm SCE] getNet]
    set source ""
    set inverted 0
    while {$net ne "NULL" && $source eq ""} {
        foreach term [$net getBTerms] { set source [$term getName] }
        set drivers [lmap driver [$net getITerms] { if {[$driver isOutputSignal]} { set driver } else continue }]
        if {$source ne "" || [llength $drivers] != 1} break
        set driver [[lindex $drivers 0] getInst]
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$source ne "scan_en" || $inverted} { lappend problems "[$inst getName] SCE is not on scan_en or its buffers" }
}
report "spare outputs open, flops on a clock, scan_en and the chain" $problems

# CELL COUNT
set logic 0
set by_kind {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $spares $inst]} { dict incr by_kind [lindex [dict get $spares $inst] 1]; continue }
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]]} continue
    incr logic
}
set line [lmap kind [dict keys $spare_masters] { if {[dict exists $by_kind $kind]} { list $kind [dict get $by_kind $kind] } else continue }]
puts [format "CHECK cells: %d logic, %d spares (%s), spares %.2f%% of the logic" $logic [dict size $spares] [join $line {, }] \
    [expr {$logic ? 100.0 * [dict size $spares] / $logic : 0.0}]]
report "cell count" [expr {$logic ? {} : {"no logic cells found"}}]

if {$failures} {
    puts "CHECK $failures check(s) failed"
    exit 1
}
puts "CHECK all passed"
