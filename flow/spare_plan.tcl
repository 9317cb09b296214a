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
set spare_margin 20.0                  ;# um of the reach kept for legalization and the later placement
set spare_settle 15.0                  ;# um kept for the moves after it, up to 15.4 um in detailed placement
set spare_clearance 4.0                ;# um beyond a memory's halo
set spare_tie_fanout 8                 ;# the kit's fanout limit
