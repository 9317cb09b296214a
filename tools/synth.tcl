set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# LIBRARIES
# The make include passes the slow corner's Liberty files, standard cells first since the first
# sets the units, and the LEF files of the same views.
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# CELLS
# Scan flops are swapped in after the floorplan, delay cells are left to hold repair, and clock
# gates come only from the wrapper that instantiates them.
set_dont_use {
    sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_sighold sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*
    sg13g2_fill* sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# REGISTERS
# Registers keep their names and polarity, so that the layout, scan and equivalence check all see
# the flops of the source, constant and equal ones included.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top suleja_cas $sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/suleja_cas.v
