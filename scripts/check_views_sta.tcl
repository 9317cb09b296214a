source flow/config.tcl
set_thread_count $::env(CHECK_THREADS)
set corner $::env(CHECK_CORNER)
set ::views_mode $::env(CHECK_MODE)
set views_dir $::env(CHECK_VIEWS_DIR)

# DESIGN
# The routed layout with the corner's libraries and parasitics, under the constraints of the views.
set corner_libs [dict create slow $slow_libs fast $fast_libs typ [concat \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib [lmap cell $macro_cells {
        view $platform/lib/${cell}_typ_1p20V_25C.lib $kit/sg13g2_sram/lib/${cell}_typ_1p20V_25C.lib
    }]]]
foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_def $build_dir/final.def
read_spef $views_dir/suleja_cas_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/suleja_cas_views.sdc
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# RECORDS
# A line with the mode and corner, then one line an arc: pin, related pin or clock, kind, related
# edge, pin edge, value and scale in ns, related and pin slews in ns, load in pF.
set report [open $::env(CHECK_OUTPUT) w]
puts $report "mode $::views_mode corner $corner"
proc record {args} { puts $::report [join $args " "] }
proc edge {transition} { expr {$transition in {^ rise} ? "rise" : "fall"} }
proc clock_slew {clock} { get_property [lindex [get_property $clock sources] 0] slew_max }
proc load {port} { format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}] }
proc span {path_end} {
    set points [get_property $path_end points]
    expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

# INPUT CHECKS
# A check is the data delay from the port against the capture clock's delay from its own port, plus
# the register's setup or hold time, at the worst endpoint of each clock. The derates stay on: a chip
# timer does not derate a check arc, so the model has to contain them.
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    set slew [get_property $port slew_max]
    foreach data_edge {rise fall} {
        foreach {delay kind} {max setup min hold} {
            set worst {}
            foreach path_end [find_timing_paths -${data_edge}_from $port -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1] {
                if {(![$path_end is_check] && ![$path_end is_path_delay]) || [$path_end target_clk] eq "NULL"} continue
                set data [span $path_end]
                set latency [expr {[$path_end target_clk_delay] * 1e9}]
                set margin [expr {[$path_end margin] * 1e9}]
                set value [expr {$kind eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
                set scale [expr {abs($data) + abs($latency) + abs($margin)}]
                set clock [$path_end target_clk]
                set key [list $name [get_name $clock] $kind [edge [[$path_end target_clk_edge] transition]] $data_edge]
                if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
                    dict set worst $key [list $value $scale [clock_slew $clock] $slew]
                }
            }
            dict for {key figures} $worst {
                lassign $figures value scale related pin
                record {*}$key [format %.6f $value] [format %.6f $scale] $related $pin 0
            }
        }
    }
}

# OUTPUT DELAYS
# A delay arc of the model holds the delay before derating, and the chip's timer derates it like any
# cell delay, so delays are compared before derating. A path from an input port is combinational.
unset_timing_derate
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach data_edge {rise fall} {
        foreach {delay timing} {max late min early} {
            set worst {}
            foreach path_end [find_timing_paths -${data_edge}_to $port -path_delay $delay \
                    -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
                set start [get_property $path_end startpoint]
                if {[$start is_top_level_port]} {
                    set source [get_full_name $start]
                    set value [span $path_end]
                    set key [list $name $source combinational_$timing - $data_edge]
                    set related [get_property [get_ports $source] slew_max]
                } else {
                    set clock [get_property $path_end startpoint_clock]
                    if {$clock eq ""} continue
                    set value [get_property [lindex [get_property $path_end points] end] arrival]
                    set key [list $name [get_name $clock] clock_$timing rise $data_edge]
                    set related [clock_slew $clock]
                }
                if {![dict exists $worst $key] || ($delay eq "max") == ($value > [lindex [dict get $worst $key] 0])} {
                    dict set worst $key [list $value $related]
                }
            }
            dict for {key figures} $worst {
                lassign $figures value related
                record {*}$key [format %.6f $value] [format %.6f $value] $related 0 [load $port]
            }
        }
    }
}
close $report
