# Suleja-CAS macro: limits of the specification (partition hand-off sheet)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000: a ceiling, since synthesis settings move the count by half

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 stays free for the chip

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.26]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["feed_in_*", "feed_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]          # both halves of an abutted hop fit one cycle
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["sym_out_*", "llr_in_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]         # on cfg_clk
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]         # 40% of the 40 ns shift period
output_ns = [0.0, 16.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_iteration_cycles"   # FIGURE iteration_cycles of the workload run
max = 11000

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"             # 1,276.8 x 1,659.84 um: height 1.3 x width, 56% starting utilization
max = 2119300
