# Cells of each kind by region, as the spares stage of release 1.4 placed them (Floorplan, Spare
# cells). A cluster counts in the region of its centroid.
set spare_regions {
    north_band    {nand2 5 nor2 5 inv 5 aoi21 5 oai21 5 mux2 5 xor2 5 buf 5 flop 8 tielo 10 tiehi 5}
    burst_channel {nand2 7 nor2 7 inv 7 aoi21 7 oai21 7 mux2 7 xor2 7 buf 7 flop 8 tielo 14 tiehi 7}
    means_channel {nand2 5 nor2 5 inv 5 aoi21 5 oai21 5 mux2 5 xor2 5 buf 5 flop 5 tielo 10 tiehi 5}
    covs_channel  {nand2 4 nor2 4 inv 4 aoi21 4 oai21 4 mux2 4 xor2 4 buf 4 flop 4 tielo 8 tiehi 4}
    east_column   {nand2 21 nor2 21 inv 21 aoi21 21 oai21 21 mux2 21 xor2 21 buf 21 flop 23 tielo 42 tiehi 21}
    south_band    {nand2 23 nor2 23 inv 23 aoi21 23 oai21 23 mux2 23 xor2 23 buf 23 flop 23 tielo 46 tiehi 23}
}
