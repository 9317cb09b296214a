source flow/config.tcl
read_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACRO QUERY
# Each memory is found by its wrapper instance name among the block cells of the netlist.
proc find_macro {key} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*$key*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one macro for $key, found [llength $found]" }
    return [lindex $found 0]
}

proc macro_height {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Place on the site grid and the horizontal track grid, from the top edge down.
proc place_from_top {inst x top orient} {
    set height [macro_height $inst]
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {floor(($top - $height) / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    return $y
}

# WEST COLUMN
# The column stands flush on the west core edge, so no narrow routing gap is left beside it. Pins
# of the burst macros face one shared channel; the means and covariance macros face a channel
# each, and the soft-symbol store faces the south band.
set x $core_left
set top [expr {$core_top - $north_band}]
set top [place_from_top [find_macro u_burst0] $x $top R0]
set top [expr {$top - $burst_channel}]
set top [place_from_top [find_macro u_burst1] $x $top MX]
set top [expr {$top - $macro_gap}]
set top [place_from_top [find_macro u_means] $x $top R0]
set top [expr {$top - $means_channel}]
set top [place_from_top [find_macro u_covs] $x $top R0]
set top [expr {$top - $covs_channel}]
set top [place_from_top [find_macro u_llrs] $x $top R0]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
# Rows under the macros and their halos go; a halo of placement blockage keeps cells off the pin edges.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# WEST MARGIN
# The strip between the die edge and the macro column would be the only vertical way past the
# memories, and the router crowds it. Blocking the vertical layers there sends that traffic round
# through the logic column; the feed pins on Metal3 stay reachable.
set column_bottom [expr {round(($top - $macro_halo) * $dbu)}]
set column_top [expr {round(($core_top - $north_band + $macro_halo) * $dbu)}]
foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [[$block getTech] findLayer $layer] 0 $column_bottom [$core xMin] $column_top
}

save_stage macros
