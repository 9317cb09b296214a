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

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock pins as well, hence the cluster size.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# MEMORY BUFFERS
# Each buffer takes the net that feeds the nearest leaf buffer with a spare fanout, so the memory
# is clocked at about the time of that leaf's registers. Leaves behind a clock gate are passed
# over, since they would gate the memory too.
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
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $feed }
    }
    if {$best eq ""} { error "no leaf of $clock_net can take [$inst getName]" }
    set name "clkbuf_memory_[string map {. _} [$inst getName]]"
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: %s on %s, %.1f um from the leaf" [$inst getName] $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# TREE SLEW
# Routes round the memories are longer than the estimate, so every tree buffer whose loads see
# over 0.1 ns here is raised a size; most are the first buffers behind clock gates.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement
set raised 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set size [lsearch $sizes $master]
    if {![string match clkbuf_* [$inst getName]] || $size < 0 || $size == 3} continue
    set worst 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > 0.1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr raised
    }
}
puts "tree buffers raised a size for slew: $raised"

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
