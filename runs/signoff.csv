name,figure,value
bathinda_dma,bench_hit_lines_per_kcycle,1000
bathinda_dma,bench_miss_lines_per_kcycle,209
bathinda_dma,bench_miss_round_trip_cycles,153
bathinda_dma,bench_mixed_lines_per_kcycle,502
bathinda_dma,bench_resident_pages,0
bathinda_dma,bench_short_copy_lines_in_flight,32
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
bathinda_dma_900,bench_miss_lines_per_kcycle,209
bathinda_dma_900,bench_miss_round_trip_cycles,153
bathinda_dma_900,bench_mixed_lines_per_kcycle,575
bathinda_dma_900,bench_resident_pages,0
bathinda_dma_900,bench_short_copy_lines_in_flight,32
bathinda_dma_900,bench_tracker_depth,32
bathinda_dma_900,bench_unaligned_lines_per_kcycle,992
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
bathinda_dma_large,bench_hit_lines_per_kcycle,1000
bathinda_dma_large,bench_miss_lines_per_kcycle,412
bathinda_dma_large,bench_miss_round_trip_cycles,153
bathinda_dma_large,bench_mixed_lines_per_kcycle,577
bathinda_dma_large,bench_resident_pages,512
bathinda_dma_large,bench_short_copy_lines_in_flight,64
bathinda_dma_large,bench_tracker_depth,64
bathinda_dma_large,bench_unaligned_lines_per_kcycle,996
bathinda_dma_large,cell_area_um2,13059.6
bathinda_dma_large,core_area_um2,29655.9
bathinda_dma_large,die_area_um2,30449.6
bathinda_dma_large,excepted_endpoints,5602
bathinda_dma_large,exceptions,12
bathinda_dma_large,hold_slack_ns,0.010133
bathinda_dma_large,max_delays_ns,1.25
bathinda_dma_large,miss_efficiency,0.984938
bathinda_dma_large,period_ns,1.25
bathinda_dma_large,power_mw,147.32
bathinda_dma_large,setup_slack_ns,0.07393
bathinda_dma_large,synth_cells,61823
bathinda_dma_large,timed_endpoints,88512
bathinda_dma_large,wire_length_um,580349
