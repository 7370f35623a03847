name,figure,value
gemv_engine,bench_mbist_cycles,2593
gemv_engine,bench_refill_cycles,1296
gemv_engine,bench_tile_cycles,2049
gemv_engine,bench_tile_cycles_0,2049
gemv_engine,bench_tile_cycles_16,2049
gemv_engine,bench_tile_cycles_4,2049
gemv_engine,cell_area_um2,3043.95
gemv_engine,core_area_um2,146599
gemv_engine,die_area_um2,148329
gemv_engine,excepted_endpoints,6
gemv_engine,exceptions,5
gemv_engine,hold_slack_ns,0.009452
gemv_engine,max_delays_ns,0.4
gemv_engine,period_ns,0.833
gemv_engine,power_mw,337.038
gemv_engine,setup_slack_ns,0.071972
gemv_engine,synth_cells,12954
gemv_engine,timed_endpoints,29580
gemv_engine,wire_length_um,537836
gemv_engine_1g3,bench_mbist_cycles,2593
gemv_engine_1g3,bench_refill_cycles,1296
gemv_engine_1g3,bench_tile_cycles,2049
gemv_engine_1g3,bench_tile_cycles_0,2049
gemv_engine_1g3,bench_tile_cycles_16,2049
gemv_engine_1g3,bench_tile_cycles_4,2049
gemv_engine_1g3,cell_area_um2,2993.46
gemv_engine_1g3,core_area_um2,146599
gemv_engine_1g3,die_area_um2,148329
gemv_engine_1g3,excepted_endpoints,6
gemv_engine_1g3,exceptions,5
gemv_engine_1g3,gmac_per_s,332.737
gemv_engine_1g3,hold_slack_ns,0.014246
gemv_engine_1g3,max_delays_ns,0.4
gemv_engine_1g3,period_ns,0.769
gemv_engine_1g3,power_mw,367.509
gemv_engine_1g3,setup_slack_ns,0.018954
gemv_engine_1g3,synth_cells,13067
gemv_engine_1g3,timed_endpoints,29583
gemv_engine_1g3,wire_length_um,534593
gemv_engine_lp,bench_mbist_cycles,2593
gemv_engine_lp,bench_refill_cycles,1296
gemv_engine_lp,bench_tile_cycles,2049
gemv_engine_lp,bench_tile_cycles_0,2049
gemv_engine_lp,bench_tile_cycles_16,2049
gemv_engine_lp,bench_tile_cycles_4,2049
gemv_engine_lp,cell_area_um2,3169.84
gemv_engine_lp,core_area_um2,146599
gemv_engine_lp,die_area_um2,148329
gemv_engine_lp,excepted_endpoints,6
gemv_engine_lp,exceptions,5
gemv_engine_lp,hold_slack_ns,0.010619
gemv_engine_lp,max_delays_ns,0.4
gemv_engine_lp,period_ns,0.833
gemv_engine_lp,power_mw,264.188
gemv_engine_lp,setup_slack_ns,0.047033
gemv_engine_lp,synth_cells,13030
gemv_engine_lp,timed_endpoints,29589
gemv_engine_lp,wire_length_um,536078
gemv_partition,bench_steady_end_ns,9393.7
gemv_partition,bench_steady_start_ns,2569.8
gemv_partition,bench_tile_cycles,2048
gemv_partition,cell_area_um2,4258.1
gemv_partition,core_area_um2,11810.6
gemv_partition,die_area_um2,12285.7
gemv_partition,excepted_endpoints,0
gemv_partition,exceptions,3
gemv_partition,hold_slack_ns,0.006924
gemv_partition,period_ns,0.833
gemv_partition,power_mw,38.9998
gemv_partition,setup_slack_ns,0.034934
gemv_partition,synth_cells,22128
gemv_partition,timed_endpoints,39126
gemv_partition,wire_length_um,162098
gemv_partition_1g3,bench_steady_end_ns,8672
gemv_partition_1g3,bench_steady_start_ns,2372.4
gemv_partition_1g3,bench_tile_cycles,2048
gemv_partition_1g3,cell_area_um2,4368.02
gemv_partition_1g3,core_area_um2,11810.6
gemv_partition_1g3,die_area_um2,12285.7
gemv_partition_1g3,excepted_endpoints,0
gemv_partition_1g3,exceptions,3
gemv_partition_1g3,hold_slack_ns,0.010758
gemv_partition_1g3,period_ns,0.769
gemv_partition_1g3,power_mw,42.5384
gemv_partition_1g3,setup_slack_ns,0.03099
gemv_partition_1g3,synth_cells,22409
gemv_partition_1g3,timed_endpoints,39126
gemv_partition_1g3,wire_length_um,171925
gemv_partition_lp,bench_steady_end_ns,9393.7
gemv_partition_lp,bench_steady_start_ns,2569.8
gemv_partition_lp,bench_tile_cycles,2048
gemv_partition_lp,cell_area_um2,4375.02
gemv_partition_lp,core_area_um2,11810.6
gemv_partition_lp,die_area_um2,12285.7
gemv_partition_lp,excepted_endpoints,0
gemv_partition_lp,exceptions,3
gemv_partition_lp,hold_slack_ns,0.01304
gemv_partition_lp,period_ns,0.833
gemv_partition_lp,power_mw,30.484
gemv_partition_lp,setup_slack_ns,0.04699
gemv_partition_lp,synth_cells,22202
gemv_partition_lp,timed_endpoints,39141
gemv_partition_lp,wire_length_um,161974
