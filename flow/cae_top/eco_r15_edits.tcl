# Release 1.5: FLAGS bit 3 (MASKED) and REV 0x15 from spare cells of release 1.4's top
# Each line moves one pin to a net: a live net of the top, a new net (eco15_*), or the tie net of
# the pin's own cluster. Pins of spare cells that are not named stay on their tie cells.

# Cluster 08, west strip: lane 3's levels pass here on their way to the ring node
eco_pin spare_c08_mux2_0 S {net4479}
eco_pin spare_c08_mux2_0 A0 {net6019}
eco_pin spare_c08_mux2_0 A1 tie_high
eco_pin spare_c08_mux2_0 X eco15_lane3_low
eco_pin spare_c08_nand2_0 A {_02119_}
eco_pin spare_c08_nand2_0 B {_02122_}
eco_pin spare_c08_nand2_0 Y eco15_lane3_high
eco_pin spare_c08_oai21_0 A1 eco15_lane3_low
eco_pin spare_c08_oai21_0 A2 eco15_lane3_high
eco_pin spare_c08_oai21_0 B1 {u_ring.lane_mask[3]}
eco_pin spare_c08_oai21_0 Y eco15_lane3_masked_n

# Cluster 10, north-west corner: lane 2, and lanes 2 and 3 together
eco_pin spare_c10_mux2_0 S {net4476}
eco_pin spare_c10_mux2_0 A0 {net4477}
eco_pin spare_c10_mux2_0 A1 tie_high
eco_pin spare_c10_mux2_0 X eco15_lane2_low
eco_pin spare_c10_nand2_0 A {_02103_}
eco_pin spare_c10_nand2_0 B {_02109_}
eco_pin spare_c10_nand2_0 Y eco15_lane2_high
eco_pin spare_c10_oai21_0 A1 eco15_lane2_low
eco_pin spare_c10_oai21_0 A2 eco15_lane2_high
eco_pin spare_c10_oai21_0 B1 {u_ring.lane_mask[2]}
eco_pin spare_c10_oai21_0 Y eco15_lane2_masked_n
eco_pin spare_c10_aoi21_0 A1 eco15_lane2_masked_n
eco_pin spare_c10_aoi21_0 A2 eco15_lane3_masked_n
eco_pin spare_c10_aoi21_0 Y eco15_lanes23_masked

# Cluster 14, north band over the ring node's status synchronizers: lane 0, and lanes 0 and 1
eco_pin spare_c14_nand2_0 A {_02070_}
eco_pin spare_c14_nand2_0 B {_02074_}
eco_pin spare_c14_nand2_0 Y eco15_lane0_low
eco_pin spare_c14_mux2_0 S {u_ring.u_status_sync.stage2[6]}
eco_pin spare_c14_mux2_0 A0 {u_ring.u_status_sync.stage2[7]}
eco_pin spare_c14_mux2_0 A1 tie_high
eco_pin spare_c14_mux2_0 X eco15_lane0_high
eco_pin spare_c14_oai21_0 A1 eco15_lane0_low
eco_pin spare_c14_oai21_0 A2 eco15_lane0_high
eco_pin spare_c14_oai21_0 B1 {u_ring.lane_mask[0]}
eco_pin spare_c14_oai21_0 Y eco15_lane0_masked_n
eco_pin spare_c14_aoi21_0 A1 eco15_lane0_masked_n
eco_pin spare_c14_aoi21_0 A2 eco15_lane1_masked_n
eco_pin spare_c14_aoi21_0 Y eco15_lanes01_masked

# Cluster 15, north band: lane 1
eco_pin spare_c15_mux2_0 S {u_ring.u_status_sync.stage2[8]}
eco_pin spare_c15_mux2_0 A0 {u_ring.u_status_sync.stage2[9]}
eco_pin spare_c15_mux2_0 A1 tie_high
eco_pin spare_c15_mux2_0 X eco15_lane1_low
eco_pin spare_c15_nor2_0 A {net4475}
eco_pin spare_c15_nor2_0 B {u_ring.u_status_sync.stage2[11]}
eco_pin spare_c15_nor2_0 Y eco15_lane1_high_n
eco_pin spare_c15_inv_0 A eco15_lane1_high_n
eco_pin spare_c15_inv_0 Y eco15_lane1_high
eco_pin spare_c15_oai21_0 A1 eco15_lane1_low
eco_pin spare_c15_oai21_0 A2 eco15_lane1_high
eco_pin spare_c15_oai21_0 B1 {u_ring.lane_mask[1]}
eco_pin spare_c15_oai21_0 Y eco15_lane1_masked_n

# Cluster 13, north band, on ring_clk: the MASKED register, its clear, and the read paths
eco_pin spare_c13_nor2_0 A eco15_lanes01_masked
eco_pin spare_c13_nor2_0 B eco15_lanes23_masked
eco_pin spare_c13_nor2_0 Y eco15_masked_set_n
eco_pin spare_c13_nand2_0 A {_02643_}
eco_pin spare_c13_nand2_0 B {net4528}
eco_pin spare_c13_nand2_0 Y eco15_masked_clear_n
eco_pin spare_c13_inv_0 A eco15_masked_clear_n
eco_pin spare_c13_inv_0 Y eco15_masked_clear
eco_pin spare_c13_inv_1 A {u_ring.masked}
eco_pin spare_c13_inv_1 Y eco15_masked_n
eco_pin spare_c13_oai21_0 A1 eco15_masked_n
eco_pin spare_c13_oai21_0 A2 eco15_masked_clear
eco_pin spare_c13_oai21_0 B1 eco15_masked_set_n
eco_pin spare_c13_oai21_0 Y eco15_masked_next
eco_pin spare_c13_dff_0 D eco15_masked_next
eco_pin spare_c13_dff_0 RESET_B {clknet_leaf_5__01554_}
eco_pin spare_c13_dff_0 Q {u_ring.masked}

# FLAGS bit 3: the other addresses' read value, held to 0 where FLAGS reads MASKED
eco_pin spare_c13_xor2_0 A {_01929_}
eco_pin spare_c13_xor2_0 B tie_high
eco_pin spare_c13_xor2_0 X eco15_flags_other_n
eco_pin spare_c13_aoi21_0 A1 {_01793_}
eco_pin spare_c13_aoi21_0 A2 {u_ring.masked}
eco_pin spare_c13_aoi21_0 B1 eco15_flags_other_n
eco_pin spare_c13_aoi21_0 Y eco15_flags_bit3
eco_pin _03146_ A2 eco15_flags_bit3

# REV bit 2
eco_pin spare_c13_mux2_0 S {_01788_}
eco_pin spare_c13_mux2_0 A0 {_01899_}
eco_pin spare_c13_mux2_0 X eco15_rev_bit2
eco_pin _03116_ A2 eco15_rev_bit2
