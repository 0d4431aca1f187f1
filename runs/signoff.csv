name,figure,value
anc_tile,bench_cycles,5179
anc_tile,bench_loop_latency_cycles,11
anc_tile,bench_samples_per_cycle,4
anc_tile,bench_stream_end_ns,5178.9
anc_tile,bench_stream_start_ns,1158.9
anc_tile,cell_area_um2,2308.92
anc_tile,core_area_um2,3973.69
anc_tile,die_area_um2,4268.32
anc_tile,excepted_endpoints,0
anc_tile,exceptions,4
anc_tile,hold_slack_ns,0.012822
anc_tile,period_ns,1
anc_tile,power_mw,9.5404
anc_tile,setup_slack_ns,0.028478
anc_tile,synth_cells,19166
anc_tile,timed_endpoints,4508
anc_tile,wire_length_um,75425.6
anc_tile2,bench_cycles,5819
anc_tile2,bench_loop_latency_cycles,11
anc_tile2,bench_samples_per_cycle,4
anc_tile2,bench_stream_end_ns,5818.9
anc_tile2,bench_stream_start_ns,1798.9
anc_tile2,cell_area_um2,4443.91
anc_tile2,core_area_um2,7652.05
anc_tile2,die_area_um2,8058.66
anc_tile2,excepted_endpoints,0
anc_tile2,exceptions,4
anc_tile2,hold_slack_ns,0.014001
anc_tile2,period_ns,1
anc_tile2,power_mw,17.6513
anc_tile2,setup_slack_ns,0.021941
anc_tile2,synth_cells,36726
anc_tile2,timed_endpoints,8250
anc_tile2,wire_length_um,143294
picrite_anc,bench_cycles,5169
picrite_anc,bench_loop_latency_cycles,11
picrite_anc,bench_samples_per_cycle,4
picrite_anc,bench_stream_end_ns,5168.9
picrite_anc,bench_stream_start_ns,1148.9
picrite_anc,cell_area_um2,1515.87
picrite_anc,core_area_um2,50993.8
picrite_anc,die_area_um2,53291.6
picrite_anc,excepted_endpoints,622
picrite_anc,exceptions,17
picrite_anc,hold_slack_ns,0.003146
picrite_anc,max_delays_ns,1
picrite_anc,period_ns,1
picrite_anc,power_mw,87.8499
picrite_anc,setup_slack_ns,0.0488
picrite_anc,synth_cells,9988
picrite_anc,timed_endpoints,9529
picrite_anc,wire_length_um,157481
picrite_anc16,bench_cycles,5809
picrite_anc16,bench_loop_latency_cycles,11
picrite_anc16,bench_samples_per_cycle,4
picrite_anc16,bench_stream_end_ns,5808.9
picrite_anc16,bench_stream_start_ns,1788.9
picrite_anc16,cell_area_um2,1513.8
picrite_anc16,core_area_um2,87217.6
picrite_anc16,die_area_um2,90261.9
picrite_anc16,excepted_endpoints,622
picrite_anc16,exceptions,17
picrite_anc16,hold_slack_ns,0.006948
picrite_anc16,max_delays_ns,1
picrite_anc16,period_ns,1
picrite_anc16,power_mw,153.029
picrite_anc16,setup_slack_ns,0.010805
picrite_anc16,synth_cells,9615
picrite_anc16,timed_endpoints,9547
picrite_anc16,wire_length_um,191578
