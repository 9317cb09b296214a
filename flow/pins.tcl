source flow/config.tcl
read_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_length 1.0
set pin_width 0.2

proc macro_box {key} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$key*" [$inst getName]]} {
            set box [$inst getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
        }
    }
    error "no macro for $key"
}

# Ports of a bus in index order, single ports by name.
proc port_list {names} {
    set ports {}
    foreach name $names {
        set bits [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            set term_name [$term getName]
            if {$term_name eq $name || [string match "$name\\\[*\\\]" $term_name]} { set term_name } else { continue }
        }]]
        if {![llength $bits]} { error "no port $name" }
        lappend ports {*}$bits
    }
    return $ports
}

# Pins on a vertical edge, on horizontal tracks from the bottom up.
proc place_on_side {ports side bottom pitch} {
    set x [expr {$side eq "west" ? $::pin_length / 2 : $::die_width - $::pin_length / 2}]
    set y [expr {ceil($bottom / 0.42) * 0.42}]
    foreach port $ports {
        place_pin -pin_name $port -layer $::horizontal_pin_layer -location [list $x $y] \
            -pin_size [list $::pin_length $::pin_width]
        set y [expr {$y + $pitch}]
    }
}

# Pins on a horizontal edge, on vertical tracks from left to right.
proc place_on_end {ports end left pitch} {
    set y [expr {$end eq "south" ? $::pin_length / 2 : $::die_height - $::pin_length / 2}]
    set x [expr {round($left / 0.48) * 0.48}]
    foreach port $ports {
        place_pin -pin_name $port -layer $::vertical_pin_layer -location [list $x $y] \
            -pin_size [list $::pin_width $::pin_length]
        set x [expr {$x + $pitch}]
    }
}

# FEED, WEST AND EAST
# The copy pins stand at exactly the offsets of the feed pins, so that abutted copies join.
set feed_in [port_list {feed_in_valid feed_in_data feed_in_ready}]
set feed_out [port_list {feed_out_valid feed_out_data feed_out_ready}]
set feed_pitch [expr {4 * 0.42}]
lassign [macro_box u_burst0] - burst0_bottom
lassign [macro_box u_burst1] - - - burst1_top
set feed_span [expr {([llength $feed_in] - 1) * $feed_pitch}]
set feed_bottom [expr {($burst0_bottom + $burst1_top - $feed_span) / 2}]
place_on_side $feed_in west $feed_bottom $feed_pitch
place_on_side $feed_out east $feed_bottom $feed_pitch

# DECODER STREAMS, SOUTH
# Soft symbols enter under the soft-symbol store; symbols leave under the logic column.
set stream_pitch [expr {10 * 0.48}]
set llr_ports [port_list {llr_in_valid llr_in_data llr_in_ready}]
lassign [macro_box u_llrs] llrs_left - llrs_right
set llr_span [expr {([llength $llr_ports] - 1) * $stream_pitch}]
place_on_end $llr_ports south [expr {($llrs_left + $llrs_right - $llr_span) / 2}] $stream_pitch
set sym_ports [port_list {sym_out_valid sym_out_data sym_out_ready}]
lassign [macro_box u_means] - - column_edge
set sym_span [expr {([llength $sym_ports] - 1) * $stream_pitch}]
place_on_end $sym_ports south [expr {($column_edge + $die_width - $sym_span) / 2}] $stream_pitch

# CLOCKS, RESETS, TEST AND REGISTER PORT, NORTH
# Both clocks enter at the middle of the north edge, with each domain's ports on its own side.
set north_pitch [expr {10 * 0.48}]
set middle [expr {$die_width / 2}]
set core_side [port_list {scan_in scan_out scan_en test_mode core_rst_n core_clk}]
place_on_end $core_side north [expr {$middle - [llength $core_side] * $north_pitch}] $north_pitch
set cfg_side [port_list {cfg_clk cfg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata}]
place_on_end $cfg_side north [expr {$middle + $north_pitch}] $north_pitch

set unplaced [lmap term [$block getBTerms] { if {[$term getFirstPinPlacementStatus] eq "NONE"} { $term getName } else { continue } }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

save_stage pins
