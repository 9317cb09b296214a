set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/flow"}]
set constraints [pwd]/constraints/suleja_cas_func.sdc
set_thread_count 8

# LIBRARIES
# The flow platform's views, which sign-off reads too; a memory that the platform lacks comes from
# the kit.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc view {platform_file kit_file} { expr {[file exists $platform_file] ? $platform_file : $kit_file} }
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_cells {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
}
set macro_lefs [lmap cell $macro_cells { view $platform/lef/$cell.lef $kit/sg13g2_sram/lef/$cell.lef }]
set slow_libs [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib [lmap cell $macro_cells {
    view $platform/lib/${cell}_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}]]
set fast_libs [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib [lmap cell $macro_cells {
    view $platform/lib/${cell}_fast_1p32V_m55C.lib $kit/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}]]

# OUTLINE
# Frozen from the first synthesis of the full design; doc/floorplan.rst derives it.
set die_width 1276.80                 ;# a multiple of 1.2 um keeps both edges on the grid
set die_height [expr {1.3 * $die_width}]
set core_margin_x 10.08                ;# die edge to core, room for the pins
set core_margin_y 11.34                ;# three rows
set site CoreSite

# MACRO COLUMN
set macro_halo 5.0                     ;# placement keep-out round every macro
set north_band 120.96                  ;# register port, sequencer, clock entry
set burst_channel 80.0
set means_channel 96.0
set covs_channel 96.0
set macro_gap 10.0                     ;# between edges that carry no pins

# ROUTING
# Metal1 carries cell pins and rails only; the global router takes Metal2 to Metal5.
set signal_layers Metal2-Metal5
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# SCAN
set scan_chains 8
set cfg_chain 7                        ;# the one chain on cfg_clk

# STAGES
proc read_libraries {} {
    foreach lef [concat $::tech_lef $::cell_lef $::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
}

# With corners, both the slow and the fast views are read, for hold repair after the clock tree.
proc read_stage {name {corners 0}} {
    if {$corners} {
        define_corners slow fast
        foreach lef [concat $::tech_lef $::cell_lef $::macro_lefs] { read_lef $lef }
        foreach lib $::slow_libs { read_liberty -corner slow $lib }
        foreach lib $::fast_libs { read_liberty -corner fast $lib }
    } else {
        read_libraries
    }
    read_db $::build_dir/$name.odb
    read_sdc $::constraints
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::signal_layers
    set_dont_use {
        sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2
        sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* sg13g2_fill* sg13g2_decap*
    }
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
