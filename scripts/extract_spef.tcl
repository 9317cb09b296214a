# One extraction of a routed DEF with the flow platform's rules, its capacitance scaled for a
# corner as in the views and the clock check, written as SPEF. The routed repair after the detailed
# route reads these, since the router's own extraction reads the worst setup path about a
# nanosecond better than sign-off's (tools/README.rst).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
proc view {platform_file kit_file} { expr {[file exists $platform_file] ? $platform_file : $kit_file} }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $macro_cells { read_lef [view $platform/lef/$cell.lef $kit/sg13g2_sram/lef/$cell.lef] }
read_def $::env(SPEF_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor $::env(SPEF_CAPACITANCE) -gndc_factor $::env(SPEF_CAPACITANCE)
write_spef $::env(SPEF_OUT)
