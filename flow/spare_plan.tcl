# SPARE CELLS
# Kinds, masters and counts of a cluster; doc/floorplan.rst derives them.
set spare_masters {
    nand2  sg13g2_nand2_1
    nor2   sg13g2_nor2_1
    inv    sg13g2_inv_1
    aoi21  sg13g2_a21oi_1
    oai21  sg13g2_o21ai_1
    or2    sg13g2_or2_1
    mux2   sg13g2_mux2_1
    xor2   sg13g2_xor2_1
    buf    sg13g2_buf_2
    flop   sg13g2_sdfrbpq_1
    tielo  sg13g2_tielo
    tiehi  sg13g2_tiehi
}
set spare_cluster {nand2 1 nor2 1 inv 1 aoi21 1 oai21 1 mux2 1 xor2 1 buf 1 flop 1}
set spare_cfg_flop {flop 1}             ;# a cluster within reach of a cfg_clk register

set spare_reach 150.0                  ;# um, Manhattan, from every register to a cluster
set spare_margin 10.0                  ;# um of the reach kept for legalization
set spare_settle 5.0                   ;# um kept for the moves after it
set spare_clearance 4.0                ;# um beyond a memory's halo
set spare_tie_fanout 8                 ;# the kit's fanout limit

# Cells of each kind by region, as the spares stage of release 1.2 placed them (Floorplan, Spare
# cells). A cluster counts in the region of its centroid.
set spare_regions {
    north_band    {nand2 3 nor2 3 inv 3 aoi21 3 oai21 3 mux2 3 xor2 3 buf 3 flop 5 tielo 6 tiehi 3}
    burst_channel {nand2 5 nor2 5 inv 5 aoi21 5 oai21 5 mux2 5 xor2 5 buf 5 flop 6 tielo 10 tiehi 5}
    means_channel {nand2 4 nor2 4 inv 4 aoi21 4 oai21 4 mux2 4 xor2 4 buf 4 flop 4 tielo 8 tiehi 4}
    covs_channel  {nand2 2 nor2 2 inv 2 aoi21 2 oai21 2 mux2 2 xor2 2 buf 2 flop 2 tielo 4 tiehi 2}
    east_column   {nand2 19 nor2 19 inv 19 aoi21 19 oai21 19 or2 18 mux2 85 xor2 19 buf 19 flop 20 tielo 67 tiehi 19}
    south_band    {nand2 21 nor2 21 inv 21 aoi21 21 oai21 21 or2 36 mux2 117 xor2 21 buf 27 flop 21 tielo 86 tiehi 21}
}

# OPERAND SELECT CHANGE
# The gates that holding the multiplier lanes' operand B registers takes: a multiplexer for each
# register, the load condition of each lane, and buffers on the runners' stage-valid registers
# that it taps. The clusters nearest them get twice that.
set spare_change {mux2 81 or2 21 buf 3}
set spare_bit_pattern {^u_engine\.g_multiplier\\?\[([0-9])\\?\]\.g_present\.u_multiplier\.b\\?\[[0-9]+\\?\]}
set spare_bit_extra {mux2 2}
set spare_lane_extra {mux2 6 or2 18}
set spare_runner_pattern {^u_(engine|smoother)\.u_runner\.stage_valid}
set spare_runner_extra {buf 3}
