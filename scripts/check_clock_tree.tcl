set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set def_file $::env(CLOCK_DEF)
set out_dir $::env(CLOCK_OUT)
set label "$corner $mode"

# LIMITS
# Insertion delay and skew are the specification's limits. The slew limit is sign-off's at typical,
# and it holds here only where the SDC sets no clock-path transition.
set max_insertion 2.7
set max_skew 0.6
set signoff_slew 0.150

proc fail {message} {
    puts "FAIL $::label: $message"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} { fail "$path is missing or empty" }
}

# LIBRARIES
# The flow platform's views, which the layout stages and sign-off read too. A memory that the
# platform lacks comes from the kit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_cells {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} { fail "unknown corner, use one of [dict keys $corner_views]" }
lassign [dict get $corner_views $corner] cell_view macro_view

proc view {platform_file kit_file} { expr {[file exists $platform_file] ? $platform_file : $kit_file} }
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set libs [list $platform/lib/$cell_view.lib]
foreach cell $macro_cells {
    lappend lefs [view $platform/lef/$cell.lef $kit/sg13g2_sram/lef/$cell.lef]
    lappend libs [view $platform/lib/${cell}_$macro_view.lib $kit/sg13g2_sram/lib/${cell}_$macro_view.lib]
}
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/suleja_cas_$mode.sdc"}]
set rules $platform/IHP_rcx_patterns.rules
foreach path [concat $lefs $libs $sdc_file $rules $def_file] { need_file $path }

foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $def_file
puts "views: [join [lmap lib $libs { file tail $lib }] {, }]"
if {[llength [get_cells *]] == 0} { fail "$def_file holds no instances" }

# PARASITICS
# One extraction with the flow's rules, written and read back, since the timer sees only what a
# SPEF gives it.
# The corner's capacitance is the nominal extraction scaled, as for the timing views.
set capacitance [expr {[info exists ::env(CLOCK_CAPACITANCE)] ? $::env(CLOCK_CAPACITANCE) : ""}]
if {![string is double -strict $capacitance] || $capacitance <= 0} { fail "no capacitance factor for the $corner corner" }
set spef $out_dir/${corner}_$mode.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
adjust_rc -cc_factor $capacitance -gndc_factor $capacitance
write_spef $spef
need_file $spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $spef

# The targets are the tree's own delay, so the SDC's OCV derates, which sign-off applies to slack,
# are taken off here.
unset_timing_derate

set clocks [all_clocks]
if {[llength $clocks] == 0} { fail "$sdc_file defines no clock" }
foreach clock $clocks {
    if {![get_property $clock is_propagated]} { fail "[get_name $clock] is not propagated" }
}

# TREE WALK
# From each clock port through buffers, inverters and clock gates to the register and memory clock
# pins. Pins on cells without outputs (antenna diodes) carry no clock further and are left out.
set register_clock_pins {}
foreach pin [all_registers -clock_pins] { dict set register_clock_pins [get_full_name $pin] $pin }
if {[dict size $register_clock_pins] == 0} { fail "no register clock pins" }

set tree_pins {}
set sinks {}
set problems {}
foreach clock $clocks {
    set name [get_name $clock]
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set net [get_nets -quiet $port]
        if {$net eq "" || [get_full_name [get_ports -quiet -of_objects $net]] ne $port} {
            fail "no net found on the clock port $port"
        }
        set queue [list [list $net 0]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net inverted
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set pin_name [get_full_name $pin]
                if {[dict exists $register_clock_pins $pin_name]} {
                    if {[dict exists $sinks $pin_name]} { lappend problems "$pin_name is reached twice" }
                    dict set sinks $pin_name [list $pin $name $inverted]
                    dict set tree_pins $pin_name $pin
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
                if {![llength $outputs]} continue
                dict set tree_pins $pin_name $pin
                set through 0
                set flip [get_property [get_lib_cells -of_objects $cell] is_inverter]
                foreach output $outputs {
                    if {![sta::is_clock $output]} continue
                    set through 1
                    dict set tree_pins [get_full_name $output] $output
                    set next [get_nets -quiet -of_objects $output]
                    if {$next ne ""} { lappend queue [list $next [expr {$inverted ^ $flip}]] }
                }
                if {!$through} { lappend problems "$pin_name takes $name but passes no clock on" }
            }
        }
    }
}

set unreached [lmap pin_name [dict keys $register_clock_pins] {
    if {[dict exists $sinks $pin_name]} continue
    set pin_name
}]
if {[llength $unreached]} {
    lappend problems "[llength $unreached] register or memory clock pins are not reached from a clock port, first [lrange $unreached 0 4]"
}
set memory_pins 0
foreach cell [get_cells -quiet -filter "is_memory" *] {
    set memory_clock_pins [lmap pin [get_pins -of_objects $cell] {
        if {![dict exists $register_clock_pins [get_full_name $pin]]} continue
        set pin
    }]
    if {![llength $memory_clock_pins]} { lappend problems "memory [get_full_name $cell] has no clock pin" }
    incr memory_pins [llength $memory_clock_pins]
}
if {$memory_pins == 0} { lappend problems "no memory clock pin found" }

# ANNOTATION
# Every driver in the tree must carry extracted parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    fail "the parasitic annotation report is empty"
}
set bare {}
foreach word $annotation {
    if {[dict exists $tree_pins $word] && [get_property [dict get $tree_pins $word] direction] eq "output"} { lappend bare $word }
}
if {[llength $bare]} { lappend problems "[llength $bare] clock drivers without parasitics, first [lrange $bare 0 4]" }

# ARRIVALS
# Latency from the clock's rising edge at its port; a sink behind an odd number of inverters takes
# that edge as a fall.
set arrival_lines {}
set figures {}
set failures {}
foreach clock $clocks {
    set name [get_name $clock]
    set edge [lindex [$clock waveform] 0]
    set early {}
    set late {}
    set memory 0
    dict for {pin_name sink} $sinks {
        lassign $sink pin sink_clock inverted
        if {$sink_clock ne $name} continue
        set transition [expr {$inverted ? "fall" : "rise"}]
        set min_arrival [get_property $pin arrival_min_$transition]
        set max_arrival [get_property $pin arrival_max_$transition]
        if {![string is double -strict $min_arrival] || ![string is double -strict $max_arrival]
            || abs($max_arrival) > 1e6 || abs($min_arrival) > 1e6} {
            lappend problems "$pin_name has no arrival of $name"
            continue
        }
        set min_latency [expr {$min_arrival - $edge}]
        set max_latency [expr {$max_arrival - $edge}]
        lappend early $min_latency
        lappend late $max_latency
        lappend arrival_lines [list $name $max_latency $min_latency $pin_name]
        if {[get_property [get_cells -of_objects $pin] is_memory]} { incr memory }
    }
    if {![llength $late]} {
        lappend problems "$name reaches no sink"
        continue
    }
    set minimum [tcl::mathfunc::min {*}$early]
    set maximum [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set skew [expr {$maximum - $minimum}]
    puts [format "clock %s: %d sinks (%d memory), arrival min %.3f max %.3f mean %.3f ns, skew %.3f ns" \
        $name [llength $late] $memory $minimum $maximum $mean $skew]
    lappend figures [format "%s %.3f/%.3f/%.3f skew %.3f" $name $minimum $maximum $mean $skew]
    if {$maximum > $max_insertion} { lappend failures [format "insertion of %s %.3f ns over %.1f" $name $maximum $max_insertion] }
    if {$skew > $max_skew} { lappend failures [format "skew of %s %.3f ns over %.1f" $name $skew $max_skew] }
}

set arrivals_file $out_dir/${corner}_${mode}_arrivals.txt
set stream [open $arrivals_file w]
puts $stream "clock late early pin"
foreach line [lsort -real -decreasing -index 1 $arrival_lines] {
    lassign $line name max_latency min_latency pin_name
    puts $stream [format "%s %.4f %.4f %s" $name $max_latency $min_latency $pin_name]
}
close $stream

# SLEW
# A clock-path transition limit in the SDC binds every pin of the tree at every corner. Without one,
# sign-off's limit at typical binds the clock pins (registers, memories and clock gates), and the
# rest of the tree is only reported.
set sdc_limit ""
set stream [open $sdc_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
        regexp {\s([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)(\s|$)} $line -> sdc_limit
    }
}
close $stream

# worst slew, its pin and the count of pins over the threshold
proc worst_slew {pins threshold} {
    set worst -1
    set worst_pin ""
    set over 0
    dict for {pin_name pin} $pins {
        set pin_worst -1
        foreach transition {rise fall} {
            set slew [get_property $pin slew_max_$transition]
            if {![string is double -strict $slew]} { lappend ::problems "$pin_name has no slew"; continue }
            set pin_worst [expr {max($pin_worst, $slew)}]
        }
        if {$pin_worst > $threshold} { incr over }
        if {$pin_worst > $worst} {
            set worst $pin_worst
            set worst_pin $pin_name
        }
    }
    if {$worst_pin eq ""} { fail "no slew on the clock tree" }
    list $worst $worst_pin $over
}
set threshold [expr {$sdc_limit ne "" ? $sdc_limit : $signoff_slew}]

# Every tree pin with its worse edge, slowest first, for the run records.
set slew_lines {}
dict for {pin_name pin} $tree_pins {
    set cell [get_cells -of_objects $pin]
    lappend slew_lines [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
        $pin_name [get_property [get_lib_cells -of_objects $cell] name]]
}
set stream [open $out_dir/${corner}_${mode}_slews.txt w]
puts $stream "slew pin cell"
foreach line [lsort -real -decreasing -index 0 $slew_lines] { puts $stream [format "%.4f %s %s" {*}$line] }
close $stream
lassign [worst_slew $tree_pins $threshold] tree_slew tree_slew_pin tree_over
set clock_pins [dict filter $tree_pins script {pin_name pin} { get_property $pin is_clock }]
lassign [worst_slew $clock_pins $threshold] pin_slew pin_slew_pin pin_over

if {$sdc_limit ne ""} {
    set limit_text [format "against the SDC's %.3f ns" $sdc_limit]
    if {$tree_slew > $sdc_limit} { lappend failures [format "slew %.3f ns at %s over %.3f" $tree_slew $tree_slew_pin $sdc_limit] }
} elseif {$corner eq "typ"} {
    set limit_text [format "clock pins against sign-off's %.3f ns, the SDC sets no limit" $signoff_slew]
    if {$pin_slew > $signoff_slew} { lappend failures [format "clock-pin slew %.3f ns at %s over %.3f" $pin_slew $pin_slew_pin $signoff_slew] }
} else {
    set limit_text "no limit at this corner, the SDC sets none"
}
puts [format "slew: %d tree pins, worst %.3f ns at %s, %d over %.3f ns" \
    [dict size $tree_pins] $tree_slew $tree_slew_pin $tree_over $threshold]
puts [format "slew: %d clock pins, worst %.3f ns at %s, %d over %.3f ns (%s)" \
    [dict size $clock_pins] $pin_slew $pin_slew_pin $pin_over $threshold $limit_text]
foreach line [lrange [lsort -real -decreasing -index 0 $slew_lines] 0 4] {
    if {[lindex $line 0] > $threshold} { puts [format "    over: %.3f ns at %s (%s)" {*}$line] }
}

# VERDICT
foreach problem [lrange $problems 0 19] { puts "    $problem" }
if {[llength $problems]} { lappend failures "[llength $problems] problems in the tree" }
set summary [format "%s, slew %.3f ns at %s, clock pins %.3f ns" [join $figures ", "] $tree_slew $tree_slew_pin $pin_slew]
if {[llength $failures]} {
    puts "FAIL $label: $summary; [join $failures {; }]"
    exit 1
}
puts "PASS $label: $summary"
