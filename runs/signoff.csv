name,figure,value
bathinda_dma,bench_hit_lines_per_kcycle,1000
bathinda_dma,bench_miss_lines_per_kcycle,209
bathinda_dma,bench_miss_round_trip_cycles,153
bathinda_dma,bench_tracker_depth,32
bathinda_dma,bench_unaligned_lines_per_kcycle,996
bathinda_dma,cell_area_um2,11659.1
bathinda_dma,core_area_um2,28484.1
bathinda_dma,die_area_um2,29262.1
bathinda_dma,excepted_endpoints,4636
bathinda_dma,exceptions,12
bathinda_dma,hold_slack_ns,0.004331
bathinda_dma,max_delays_ns,1.25
bathinda_dma,miss_efficiency,0.999281
bathinda_dma,period_ns,1.25
bathinda_dma,power_mw,138.538
bathinda_dma,setup_slack_ns,0.177954
bathinda_dma,synth_cells,55409
bathinda_dma,timed_endpoints,77770
bathinda_dma,wire_length_um,531407
bathinda_dma_900,bench_hit_lines_per_kcycle,1000
bathinda_dma_900,bench_miss_lines_per_kcycle,207
bathinda_dma_900,bench_miss_round_trip_cycles,153
bathinda_dma_900,bench_tracker_depth,32
bathinda_dma_900,bench_unaligned_lines_per_kcycle,990
bathinda_dma_900,cell_area_um2,11659.1
bathinda_dma_900,core_area_um2,28484.1
bathinda_dma_900,die_area_um2,29262.1
bathinda_dma_900,excepted_endpoints,4636
bathinda_dma_900,exceptions,12
bathinda_dma_900,hold_slack_ns,0.004331
bathinda_dma_900,max_delays_ns,1.111
bathinda_dma_900,miss_efficiency,0.989719
bathinda_dma_900,period_ns,1.111
bathinda_dma_900,power_mw,155.159
bathinda_dma_900,setup_slack_ns,0.038954
bathinda_dma_900,synth_cells,55409
bathinda_dma_900,timed_endpoints,77770
bathinda_dma_900,wire_length_um,531407
