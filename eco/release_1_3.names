# Registers of release 1.3 held by spare flip-flops
spare_m0_sdfhx1_0 u_mmu_bridge.drain_count[10]$_DFFE_PP_
spare_m0_sdfhx1_1 u_mmu_bridge.drain_count[11]$_DFFE_PP_
