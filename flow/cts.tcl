source flow/config.tcl
read_stage place 1

# Scan shift paths need hold repair too, so the scan enable is left free here; the mode
# constraints hold it for sign-off.
unset_case_analysis [get_ports scan_en]

source flow/netlist.tcl

# MEMORY CLOCK PINS
# The tree builder clocks the memories well ahead of the registers, and after routing the skew
# between them passed 0.6 ns. The memories are therefore built out of the tree and hung on it
# afterwards, each by a buffer of its own beside its clock pin.
set block [ord::get_db_block]
set memory_clock {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    dict set memory_clock $inst [[$pin getNet] getName]
    $pin disconnect
}

# MEMORY COLUMN
# No vertical wire crosses a memory: Metal1 to Metal4 are blocked over it and Metal5 runs across.
# A clock net with loads on both sides of a memory detours round the east end of the column.
set dbu [$block getDbUnitsPerMicron]
set macros [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]]
set column_east [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]

# Manhattan distance, with the detour round every memory that lies between the two points
proc route_distance {x1 y1 x2 y2} {
    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    foreach macro $::macros {
        set box [$macro getBBox]
        if {min($y1, $y2) >= [$box yMin] || max($y1, $y2) <= [$box yMax]} continue
        if {max($x1, $x2) >= [$box xMax] || min($x1, $x2) <= [$box xMin]} continue
        set distance [expr {$distance + 2 * ([$box xMax] - max($x1, $x2))}]
    }
    return $distance
}

# CHANNEL TAPS
# Every channel that memories close on both sides, and the band north of the column, gets a tap
# buffer at its east mouth that takes the clock pins inside it. The tree builder balances the
# branch behind each tap against the rest, as behind a clock gate, and no tree net spans a memory.
set channels {}
foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {[$high yMin] - [$low yMax] < 4 * round($macro_halo * $dbu)} continue
    if {[$low xMax] < $column_east || [$high xMax] < $column_east} continue
    lappend channels [list [$low yMax] [$high yMin]]
}
lappend channels [list [[[lindex $macros end] getBBox] yMax] [[$block getCoreArea] yMax]]

set clock_port_net [[$block findBTerm core_clk] getNet]
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set index 0
foreach channel $channels {
    lassign $channel bottom top
    set pins {}
    foreach iterm [$clock_port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {$x < $column_east && $y > $bottom && $y < $top} { lappend pins $iterm }
    }
    if {![llength $pins]} continue
    set name clktap_channel_$index
    set tap [odb::dbInst_create $block $tap_master $name]
    set net [odb::dbNet_create $block clknet_channel_$index]
    $net setSigType CLOCK
    [$tap findITerm A] connect $clock_port_net
    [$tap findITerm X] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    $tap setLocation [expr {$column_east - round(20 * $dbu)}] [expr {($bottom + $top) / 2}]
    $tap setPlacementStatus PLACED
    $tap setDoNotTouch 1
    puts [format "%s: %d clock pins between y %.1f and %.1f um" $name [llength $pins] \
        [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
    incr index
}

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock pins as well, hence the cluster size.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# MEMORY BUFFERS
# Each buffer takes the net that feeds the nearest leaf buffer with a spare fanout, counting the
# way round the memories, so the memory is clocked at about the time of that leaf's registers.
# Leaves behind a clock gate are passed over, since they would gate the memory too. Where no leaf
# within 100 um has a free fanout, a net one level further up serves, and that memory is clocked
# one buffer earlier than its registers.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc leaf_buffer {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} { return 0 }
    }
    return 1
}

# Buffers between a tree buffer and the registers, itself included: a leaf buffer has height 1.
proc buffer_height {inst} {
    set height 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {^clk(buf|tap)_} [$load getName]]} {
            set height [expr {max($height, [buffer_height $load])}]
        }
    }
    expr {$height + 1}
}

set memory_buffer [[ord::get_db] findMaster sg13g2_buf_8]
dict for {inst clock_net} $memory_clock {
    set pin [$inst findITerm A_CLK]
    lassign [pin_center $pin] pin_x pin_y
    set best ""
    set best_distance Inf
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_* [$leaf getName]] || ![leaf_buffer $leaf]} continue
        set feed [[$leaf findITerm A] getNet]
        if {[driver_through_buffers $feed] ne [list port $clock_net]} continue
        if {[llength [$feed getITerms]] > 8} continue
        lassign [pin_center [$leaf findITerm X]] x y
        set distance [route_distance $x $y $pin_x $pin_y]
        if {$distance < $best_distance} { set best_distance $distance; set best $feed }
    }
    if {$best_distance > 100 * $dbu} {
        foreach driver [$block getInsts] {
            if {![regexp {^clk(buf|tap)_} [$driver getName]] || [string match clkbuf_memory_* [$driver getName]]} continue
            if {[buffer_height $driver] != 3} continue
            set net [[$driver findITerm X] getNet]
            if {[driver_through_buffers $net] ne [list port $clock_net] || [llength [$net getITerms]] > 8} continue
            foreach iterm [$net getITerms] {
                lassign [pin_center $iterm] x y
                set distance [route_distance $x $y $pin_x $pin_y]
                if {$distance < $best_distance} { set best_distance $distance; set best $net }
            }
        }
    }
    if {$best eq ""} { error "no net of $clock_net can take [$inst getName]" }
    set name "clkbuf_memory_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s on %s, %.1f um away" [$inst getName] $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# BAND BUFFERS
# A tree net behind a clock gate reached two feed port registers across u_burst1 and u_means, a
# detour of about 1 mm round the east end of the column, and its buffer's load saw 0.179 ns after
# routing and fill. Loads that a tree net reaches only round a memory therefore get a buffer of
# their own at the east end of their band, at their mean height, as the channel taps do for the
# clock port.
set bands {}
set band_bottom [[$block getCoreArea] yMin]
foreach inst $macros {
    lappend bands [list $band_bottom [[$inst getBBox] yMin]]
    set band_bottom [[$inst getBBox] yMax]
}
lappend bands [list $band_bottom [[$block getCoreArea] yMax]]
set band_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set band_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    lassign [pin_center $driver] driver_x driver_y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [regexp {^clk(buf_memory|tap)_} [[$iterm getInst] getName]]} continue
        lassign [pin_center $iterm] x y
        if {[route_distance $driver_x $driver_y $x $y] == abs($driver_x - $x) + abs($driver_y - $y)} continue
        set band [lsearch -index 0 -integer -exact $bands [lindex [lmap entry $bands {
            if {$y >= [lindex $entry 0] && $y < [lindex $entry 1]} { lindex $entry 0 } else continue
        }] 0]]
        dict lappend band_loads [list [$net getName] $band] $iterm
    }
}
set added 0
dict for {key iterms} $band_loads {
    lassign $key net_name band
    set mean_y [expr {[tcl::mathop::+ {*}[lmap iterm $iterms { lindex [pin_center $iterm] 1 }]] / double([llength $iterms])}]
    lassign [lindex $bands $band] bottom top
    set y [expr {min(max($mean_y, $bottom + 5 * $dbu), $top - 5 * $dbu) / double($dbu)}]
    set x [expr {($column_east - 20 * $dbu) / double($dbu)}]
    set pins [lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_band -net_name clknet_band
    puts [format "band buffer for %d loads of %s at %.1f %.1f um" [llength $iterms] $net_name $x $y]
    incr added
}
puts "band buffers: $added"

# GATE OUTPUTS
# The kit has one size of clock gate. A lone first buffer behind it moves beside the gate, so the
# gate's output wire is a few microns long; legal placement after the repairs finds it a site.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { $iterm getInst } else continue
    }]
    if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} continue
    set box [$inst getBBox]
    [lindex $loads 0] setLocation [$box xMax] [$box yMin]
    incr moved
}
puts "first buffers moved beside their clock gates: $moved"

# TREE SLEW
# Tree nets are sized on global-route parasitics, which see the detours round the memories. Every
# tree buffer whose loads see over 0.11 ns there is raised a size, against the clock-path limit of
# 0.15 ns after routing and fill; most are the first buffers behind clock gates. At 0.12 ns a
# second-level buffer came out at 0.154 ns with the spares in.
set tree_slew 0.11
proc worst_load_slew {inst} {
    set worst 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    return $worst
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route
estimate_parasitics -global_routing

set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# A raised buffer loads its driver more, so the pass is repeated until no buffer is raised.
for {set round 1} {$round <= 4} {incr round} {
    set raised 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set size [lsearch $sizes $master]
        if {![string match clkbuf_* [$inst getName]] || $size < 0 || $size == 3} continue
        if {[worst_load_slew $inst] > $tree_slew} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
            incr raised
        }
    }
    puts "tree buffers raised a size for slew, round $round: $raised"
    if {!$raised} break
}

# A gate's edge at the input of the largest buffer comes near the limit after routing, so the first
# buffer behind a gate is lowered a size wherever its own loads still see tree_slew or less.
set lowered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || [[$load getMaster] getName] ne "sg13g2_buf_16"} continue
        $load swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        if {[worst_load_slew $load] > $tree_slew} {
            $load swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        } else {
            incr lowered
        }
    }
}
puts "first buffers behind clock gates lowered to sg13g2_buf_8: $lowered"

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $constraints
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
# Sign-off extracts with the largest RC, about a tenth over these estimates, so loads and slews
# keep a margin. The memories' write hold needs a margin beyond the estimate of the placed wires.
repair_design -cap_margin 20 -slew_margin 20
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_skew -hold
foreach clock {core_clk cfg_clk} {
    puts [format "mean clock arrival of %s: %.3f ns at slow" $clock [mean_clock_arrival $clock slow]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build_dir/cts_hold.rpt
set write_pins [get_pins {*/A_DIN[*] */A_ADDR[*]}]
report_checks -path_delay min -to $write_pins -group_path_count 20 -format end > $build_dir/cts_memory_hold.rpt
report_checks -path_delay max -from [get_pins */A_CLK] -group_path_count 10 -format end > $build_dir/cts_memory_read.rpt
set failing 0
foreach pin $write_pins { if {[get_property $pin slack_min] < 0} { incr failing } }
puts "memory write hold after repair: $failing of [llength $write_pins] data and address pins below zero"

save_stage cts
