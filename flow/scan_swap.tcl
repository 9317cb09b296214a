source flow/config.tcl
read_stage pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set enable_net [[$block findBTerm scan_en] getNet]

# SWAP
# Every flop is rebuilt as its scan twin under the same name, since the twins differ in pin count.
# The scan enable is joined now and the scan data stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} continue
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set joined {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend joined [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $joined { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $enable_net
    incr swapped
}

set plain [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_df* $name] || [string match sg13g2_dl* $name]} { $inst getName } else { continue }
}]
if {[llength $plain]} { error "registers without a scan twin: [lrange $plain 0 9]" }
puts "scan flops: $swapped"

save_stage scan_swap
