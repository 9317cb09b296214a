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

if {$failures} {
    puts "CHECK $failures check(s) failed"
    exit 1
}
puts "CHECK all passed"
