source flow/config.tcl
read_stage spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/netlist.tcl

# SCAN FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set domain [clock_domain $inst]
    if {$domain ni {core_clk cfg_clk}} { error "[$inst getName] has no clock port behind it ($domain)" }
    dict set domain_of $inst $domain
    lappend flops $inst
}

# ORDER BY LOCATION
# Each chain takes a band of rows and is ordered nearest neighbour first from its scan input pin.
# Across the macro column that keeps the chain inside one channel until the channel is used up.
proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

proc nearest_first {insts start} {
    set left {}
    foreach inst $insts { lappend left [list {*}[location $inst] $inst] }
    lassign $start x y
    set ordered {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $index }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend ordered $inst
        set left [lreplace $left $best $best]
    }
    return $ordered
}

proc pin_location {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]
}

set core_flops [lmap inst $flops { if {[dict get $domain_of $inst] eq "core_clk"} { set inst } else { continue } }]
set cfg_flops [lmap inst $flops { if {[dict get $domain_of $inst] eq "cfg_clk"} { set inst } else { continue } }]

set by_height [lsort -real -decreasing -index 0 [lmap inst $core_flops { list [lindex [location $inst] 1] $inst }]]
set core_chains [expr {$scan_chains - 1}]
set per_chain [expr {int(ceil([llength $by_height] / double($core_chains)))}]
set chains {}
for {set index 0} {$index < $core_chains} {incr index} {
    set band [lrange $by_height [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    lappend chains [nearest_first [lmap entry $band { lindex $entry 1 }] [pin_location "scan_in\[$index\]"]]
}
lappend chains [nearest_first $cfg_flops [pin_location "scan_in\[$cfg_chain\]"]]

# CHAIN ENDS
# The last flop drives scan_out in functional mode too, so a chain ends on a flop that its own
# domain's reset clears, and never on a synchronizer's first stage. The last such flop moves to
# the end.
proc reset_domain {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    lassign [driver_through_buffers $net] kind found
    if {$kind ne "cell"} { return "" }
    foreach input [[$found getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        lassign [driver_through_buffers [$input getNet]] kind source
        if {$kind eq "cell" && [is_register [$source getInst]]} { return [clock_domain [$source getInst]] }
    }
    return ""
}

proc chain_end {inst} {
    expr {[reset_domain $inst] eq [dict get $::domain_of $inst] && ![first_stage $inst]}
}

set ordered {}
foreach chain $chains {
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {[chain_end [lindex $chain $last]]} break
    }
    if {$last < 0} { error "no flop of a chain has its domain's reset" }
    set tail [lindex $chain $last]
    lappend ordered [concat [lreplace $chain $last $last] [list $tail]]
}
set chains $ordered

# STITCH
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set buffer_master [$db findMaster sg13g2_buf_2]
for {set index 0} {$index < $scan_chains} {incr index} {
    set chain [lindex $chains $index]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The constant that held the scan output before stitching goes, and a buffer drives the port.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $chain end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set domain [dict get $domain_of [lindex $chain 0]]
    puts [format "chain %d: %s, %d flops, ends on %s" $index $domain [llength $chain] [[lindex $chain end] getName]]
}

# CHAIN RECORD
set record [open $build_dir/scan_chains.txt w]
for {set index 0} {$index < $scan_chains} {incr index} {
    foreach inst [lindex $chains $index] { puts $record "$index [$inst getName]" }
}
close $record

global_connect
save_stage scan_stitch
