# Release 1.3: MMU drain of 2,048 cycles on metal only
# The drain counter of the MMU bridge grows from 10 to 12 bits. Spare
# cluster spare_m0, 15 um east of the counter, gives the two new flip-flops
# and every gate; the existing counter bits keep their own logic. The names
# are those of release 1.2's layout, which make rebuilds unchanged.
#
#   _026623_  drain_count[9:0] == 0, release 1.2's idle drain condition
#   _026622_  drain_count[8:0] == 0, the borrow into bit 9
#   net843    mmu_logic_rst_n, the counter's reset, active low
#   _007321_  QN of drain_count[9], and _007315_ that of drain_count[3]
#   net4483   the counter's net of the scan-enable tree

# Drain condition over 12 bits
disconnect spare_m0_nand3x1_0 A
disconnect spare_m0_nand3x1_0 B
disconnect spare_m0_nand3x1_0 C
connect spare_m0_nand3x1_0 A _026623_
connect spare_m0_nand3x1_0 B eco_drain_count_10_n
connect spare_m0_nand3x1_0 C eco_drain_count_11_n
connect spare_m0_nand3x1_0 Y eco_draining
disconnect spare_m0_invx2_0 A
connect spare_m0_invx2_0 A eco_draining
connect spare_m0_invx2_0 Y eco_drain_idle

# Move every load of the old condition to the new one
disconnect _061479_ A
connect _061479_ A eco_drain_idle
disconnect _061496_ A
connect _061496_ A eco_drain_idle
disconnect rebuffer1284 A
connect rebuffer1284 A eco_drain_idle

# Count enable, active low, off in reset and at zero
disconnect spare_m0_nand2x1_0 A
disconnect spare_m0_nand2x1_0 B
connect spare_m0_nand2x1_0 A net843
connect spare_m0_nand2x1_0 B eco_draining
connect spare_m0_nand2x1_0 Y eco_drain_count_enable_n

# Bit 9 counts down and loads 0
disconnect spare_m0_xor2x1_0 A
disconnect spare_m0_xor2x1_0 B
connect spare_m0_xor2x1_0 A _007321_
connect spare_m0_xor2x1_0 B _026622_
connect spare_m0_xor2x1_0 Y eco_drain_count_9_down_n
disconnect spare_m0_nor2x1_0 A
disconnect spare_m0_nor2x1_0 B
connect spare_m0_nor2x1_0 A eco_drain_count_enable_n
connect spare_m0_nor2x1_0 B eco_drain_count_9_down_n
connect spare_m0_nor2x1_0 Y eco_drain_count_9_next
disconnect u_mmu_bridge.drain_count[9]$_DFFE_PP_ D
connect u_mmu_bridge.drain_count[9]$_DFFE_PP_ D eco_drain_count_9_next

# Bit 10 counts down and loads 0
disconnect spare_m0_invx2_1 A
connect spare_m0_invx2_1 A eco_drain_count_10_n
connect spare_m0_invx2_1 Y eco_drain_count_10
disconnect spare_m0_xnor2x1_0 A
disconnect spare_m0_xnor2x1_0 B
connect spare_m0_xnor2x1_0 A eco_drain_count_10
connect spare_m0_xnor2x1_0 B _026623_
connect spare_m0_xnor2x1_0 Y eco_drain_count_10_down_n
disconnect spare_m0_nor2x1_1 A
disconnect spare_m0_nor2x1_1 B
connect spare_m0_nor2x1_1 A eco_drain_count_enable_n
connect spare_m0_nor2x1_1 B eco_drain_count_10_down_n
connect spare_m0_nor2x1_1 Y eco_drain_count_10_next

# Bit 11 counts down and loads 1
disconnect spare_m0_ao21x1_0 A1
disconnect spare_m0_ao21x1_0 A2
disconnect spare_m0_ao21x1_0 B
connect spare_m0_ao21x1_0 A1 _026623_
connect spare_m0_ao21x1_0 A2 eco_drain_count_10_n
connect spare_m0_ao21x1_0 B eco_drain_count_11_n
connect spare_m0_ao21x1_0 Y eco_drain_count_11_down_n
disconnect spare_m0_nand2x1_1 A
disconnect spare_m0_nand2x1_1 B
connect spare_m0_nand2x1_1 A net843
connect spare_m0_nand2x1_1 B eco_drain_count_11_down_n
connect spare_m0_nand2x1_1 Y eco_drain_count_11_next

# Flip-flops of bits 10 and 11
# Both hang on the leaf of drain_count[3] and [5] and go between them in
# chain 15, so that their shift paths stay on one leaf.
disconnect spare_m0_sdfhx1_0 CLK
disconnect spare_m0_sdfhx1_0 D
disconnect spare_m0_sdfhx1_0 SE
disconnect spare_m0_sdfhx1_0 SI
connect spare_m0_sdfhx1_0 CLK clknet_leaf_20_mmu_clk
connect spare_m0_sdfhx1_0 D eco_drain_count_10_next
connect spare_m0_sdfhx1_0 SE net4483
connect spare_m0_sdfhx1_0 SI _007315_
connect spare_m0_sdfhx1_0 QN eco_drain_count_10_n
disconnect spare_m0_sdfhx1_1 CLK
disconnect spare_m0_sdfhx1_1 D
disconnect spare_m0_sdfhx1_1 SE
disconnect spare_m0_sdfhx1_1 SI
connect spare_m0_sdfhx1_1 CLK clknet_leaf_20_mmu_clk
connect spare_m0_sdfhx1_1 D eco_drain_count_11_next
connect spare_m0_sdfhx1_1 SE net4483
connect spare_m0_sdfhx1_1 SI eco_drain_count_10_n
connect spare_m0_sdfhx1_1 QN eco_drain_count_11_n
disconnect u_mmu_bridge.drain_count[5]$_DFFE_PP_ SI
connect u_mmu_bridge.drain_count[5]$_DFFE_PP_ SI eco_drain_count_11_n
