source flow/config.tcl
read_stage scan_swap

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 join the TopMetal1 straps, which are also the block's supply pins, by via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.48 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# Horizontal Metal5 straps cross each memory's Metal4 supply pins and end at its outline, so no
# strap runs along a macro channel and Metal5 stays free for signals in the logic column.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 2.0 -pitch 24.0 -offset 6.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
