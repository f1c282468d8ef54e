name,figure,value
bathinda_dma,bench_hit_lines_per_kcycle,1000
bathinda_dma,bench_miss_lines_per_kcycle,206
bathinda_dma,bench_miss_round_trip_cycles,153
bathinda_dma,bench_tracker_depth,32
bathinda_dma,bench_unaligned_lines_per_kcycle,992
bathinda_dma,cell_area_um2,11427.6
bathinda_dma,core_area_um2,28484.1
bathinda_dma,die_area_um2,29262.1
bathinda_dma,excepted_endpoints,4706
bathinda_dma,exceptions,12
bathinda_dma,hold_slack_ns,0.010492
bathinda_dma,max_delays_ns,1.25
bathinda_dma,miss_efficiency,0.984938
bathinda_dma,period_ns,1.25
bathinda_dma,power_mw,123.74
bathinda_dma,setup_slack_ns,0.079505
bathinda_dma,synth_cells,52959
bathinda_dma,timed_endpoints,77990
bathinda_dma,wire_length_um,522368
bathinda_dma_metal,bench_hit_lines_per_kcycle,1000
bathinda_dma_metal,bench_miss_lines_per_kcycle,209
bathinda_dma_metal,bench_miss_round_trip_cycles,153
bathinda_dma_metal,bench_tracker_depth,32
bathinda_dma_metal,bench_unaligned_lines_per_kcycle,996
bathinda_dma_metal,cell_area_um2,11427.6
bathinda_dma_metal,core_area_um2,28484.1
bathinda_dma_metal,die_area_um2,29262.1
bathinda_dma_metal,excepted_endpoints,4712
bathinda_dma_metal,exceptions,12
bathinda_dma_metal,hold_slack_ns,0.010492
bathinda_dma_metal,max_delays_ns,1.25
bathinda_dma_metal,miss_efficiency,0.999281
bathinda_dma_metal,period_ns,1.25
bathinda_dma_metal,power_mw,115.891
bathinda_dma_metal,setup_slack_ns,0.079151
bathinda_dma_metal,synth_cells,53134
bathinda_dma_metal,timed_endpoints,77999
bathinda_dma_metal,wire_length_um,522540
