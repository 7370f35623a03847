name,figure,value
gemv_partition,bench_mbist_cycles,2593
gemv_partition,bench_refill_cycles,1296
gemv_partition,bench_tile_cycles,2049
gemv_partition,bench_tile_cycles_0,2049
gemv_partition,bench_tile_cycles_16,2049
gemv_partition,bench_tile_cycles_4,2049
gemv_partition,cell_area_um2,4238.67
gemv_partition,core_area_um2,11810.6
gemv_partition,die_area_um2,12285.7
gemv_partition,excepted_endpoints,0
gemv_partition,exceptions,3
gemv_partition,hold_slack_ns,0.002427
gemv_partition,period_ns,0.833
gemv_partition,power_mw,39.0691
gemv_partition,setup_slack_ns,0.038425
gemv_partition,synth_cells,22128
gemv_partition,timed_endpoints,39126
gemv_partition,wire_length_um,164991
