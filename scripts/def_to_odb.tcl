set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
    set lef $platform/lef/$cell.lef
    if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/$cell.lef }
    read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
