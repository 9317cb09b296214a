source flow/config.tcl
read_libraries
read_db $build_dir/eco.odb

# DECOUPLING CELLS FOR ACTIV
# Activ fill may not lie over a cell, and fillers cover every free site of the rows, so the rows
# take their Activ from decoupling cells instead: each filler that scripts/decap_sites.py lists
# becomes the decoupling cell of its width, in place. No wire moves; doc/floorplan.rst (Fill).
set block [ord::get_db_block]
set db [ord::get_db]
set swaps [open $build_dir/decap_sites.txt r]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "cannot swap $name to $master_name" }
    if {![$inst swapMaster $master]} { error "$name does not take $master_name" }
    incr count
}
close $swaps
if {$count == 0} { error "no filler was swapped" }
global_connect
puts "fill: $count fillers swapped for decoupling cells"

save_stage fill
