# CLOCKS
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name cfg_clk -period 20.0 [get_ports cfg_clk]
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
# Functional mode holds the scan muxes and clock-gate test enables off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode sends both resets through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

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

# sample feed and its copy
set feed_inputs [get_ports {feed_in_valid feed_in_data[*] feed_out_ready}]
set feed_outputs [get_ports {feed_in_ready feed_out_valid feed_out_data[*]}]
set_input_delay {*}$core_outside -max 4.5 $feed_inputs
set_input_delay {*}$core_outside -min 0.0 $feed_inputs
set_output_delay {*}$core_outside -max 4.5 $feed_outputs
set_output_delay {*}$core_outside -min 0.0 $feed_outputs

# decoder streams
set decoder_inputs [get_ports {sym_out_ready llr_in_valid llr_in_data[*]}]
set decoder_outputs [get_ports {sym_out_valid sym_out_data[*] llr_in_ready}]
set_input_delay {*}$core_outside -max 4.3 $decoder_inputs
set_input_delay {*}$core_outside -min 0.0 $decoder_inputs
set_output_delay {*}$core_outside -max 4.3 $decoder_outputs
set_output_delay {*}$core_outside -min 0.0 $decoder_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 10.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 10.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# scan chains, seven on core_clk and the last on cfg_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.3 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.3 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 4.3 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_outside -max 4.3 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and released through synchronizers. The zero delay only
# ties each pin to its own clock. The bound keeps the path into the synchronizers' clear pins inside
# one core cycle, and the hold check is dropped, since the release is synchronized.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports cfg_rst_n]
set_max_delay -ignore_clock_latency 8.695 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# The register port hands over a held address, data and read word with a request and an acknowledge
# level, each through a two-flop synchronizer. Each bound keeps the held words settled within one core
# cycle, before the synchronized level can use them; hold does not apply between asynchronous clocks.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
