# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK-PATH TRANSITION
# Every pin of both trees, clock gates and memory clock pins included. The floorplan notes (Clock
# tree) derive the value from what the flops and the memory clock pins accept at the slow corner.
set_max_transition -clock_path 0.15 [get_clocks {core_clk cfg_clk}]

# TEST CONTROLS
# Shift mode: every register takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode routes both reset pins past their synchronizers to the registers.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# MEMORY READ OUTPUTS
# The memories' Liberty gives each read output a load limit of 6.4e-14 in units of pF, which
# no load meets; it reads as 64 fF written in farads. The read outputs are held to 64 fF here.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -hierarchical -filter "is_memory"] -filter "direction == output"]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# ports of the core domain
set core_inputs [get_ports {feed_in_valid feed_in_data[*] feed_out_ready sym_out_ready llr_in_valid llr_in_data[*] core_rst_n}]
set core_outputs [get_ports {feed_in_ready feed_out_valid feed_out_data[*] sym_out_valid sym_out_data[*] llr_in_ready}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ports of the configuration domain
set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 16.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 16.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# scan chains, seven on core_clk and the last on cfg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 16.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# The tester holds both resets inactive while it shifts, so their release is not timed against
# the shift clocks; test_mode takes each pin straight to the clear pins of its domain. The bound
# of 32 ns counts the 16 ns outside the block, and the hold and removal checks are dropped.
set_max_delay -ignore_clock_latency 32.0 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# No chain crosses between the clocks, and the tester runs them unrelated. What crosses is the
# functional handshake behind the scan muxes, and its bound of one shift period keeps it timed.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
