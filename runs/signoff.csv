name,figure,value
ecf_tile,bench_jet_interval_cycles,94
ecf_tile,bench_result_latency_cycles,193
ecf_tile,cell_area_um2,5758.93
ecf_tile,core_area_um2,15048.3
ecf_tile,die_area_um2,15597.3
ecf_tile,excepted_endpoints,316
ecf_tile,exceptions,12
ecf_tile,hold_slack_ns,0.003449
ecf_tile,max_delays_ns,10.943
ecf_tile,period_ns,0.943
ecf_tile,power_mw,47.4477
ecf_tile,setup_slack_ns,0.028038
ecf_tile,synth_cells,34640
ecf_tile,timed_endpoints,28676
ecf_tile,wire_length_um,277816
ecf_tile-eco1,bench_jet_interval_cycles,94
ecf_tile-eco1,bench_result_latency_cycles,193
ecf_tile-eco1,cell_area_um2,5758.93
ecf_tile-eco1,core_area_um2,15048.3
ecf_tile-eco1,die_area_um2,15597.3
ecf_tile-eco1,excepted_endpoints,316
ecf_tile-eco1,exceptions,12
ecf_tile-eco1,hold_slack_ns,0.003449
ecf_tile-eco1,max_delays_ns,10.943
ecf_tile-eco1,period_ns,0.943
ecf_tile-eco1,power_mw,47.4478
ecf_tile-eco1,setup_slack_ns,0.028038
ecf_tile-eco1,synth_cells,34687
ecf_tile-eco1,timed_endpoints,28676
ecf_tile-eco1,wire_length_um,277861
ecf_tile-eco2,bench_jet_interval_cycles,94
ecf_tile-eco2,bench_result_latency_cycles,193
ecf_tile-eco2,cell_area_um2,5758.93
ecf_tile-eco2,core_area_um2,15048.3
ecf_tile-eco2,die_area_um2,15597.3
ecf_tile-eco2,excepted_endpoints,318
ecf_tile-eco2,exceptions,12
ecf_tile-eco2,hold_slack_ns,0.00347
ecf_tile-eco2,max_delays_ns,10.943
ecf_tile-eco2,period_ns,0.943
ecf_tile-eco2,power_mw,47.4539
ecf_tile-eco2,setup_slack_ns,0.028038
ecf_tile-eco2,synth_cells,34012
ecf_tile-eco2,timed_endpoints,28680
ecf_tile-eco2,wire_length_um,278699
ecf_tile-pileup,bench_jet_interval_cycles,94
ecf_tile-pileup,bench_result_latency_cycles,193
ecf_tile-pileup,cell_area_um2,6144.83
ecf_tile-pileup,core_area_um2,15048.3
ecf_tile-pileup,die_area_um2,15597.3
ecf_tile-pileup,excepted_endpoints,672
ecf_tile-pileup,exceptions,12
ecf_tile-pileup,hold_slack_ns,0.002458
ecf_tile-pileup,max_delays_ns,10.943
ecf_tile-pileup,period_ns,0.943
ecf_tile-pileup,power_mw,48.3652
ecf_tile-pileup,setup_slack_ns,0.018217
ecf_tile-pileup,synth_cells,36903
ecf_tile-pileup,timed_endpoints,30420
ecf_tile-pileup,wire_length_um,323196
ecf_tile-pileup-eco2,bench_jet_interval_cycles,94
ecf_tile-pileup-eco2,bench_result_latency_cycles,193
ecf_tile-pileup-eco2,cell_area_um2,6144.83
ecf_tile-pileup-eco2,core_area_um2,15048.3
ecf_tile-pileup-eco2,die_area_um2,15597.3
ecf_tile-pileup-eco2,excepted_endpoints,674
ecf_tile-pileup-eco2,exceptions,12
ecf_tile-pileup-eco2,hold_slack_ns,0.002472
ecf_tile-pileup-eco2,max_delays_ns,10.943
ecf_tile-pileup-eco2,period_ns,0.943
ecf_tile-pileup-eco2,power_mw,48.3703
ecf_tile-pileup-eco2,setup_slack_ns,0.018211
ecf_tile-pileup-eco2,synth_cells,36769
ecf_tile-pileup-eco2,timed_endpoints,30424
ecf_tile-pileup-eco2,wire_length_um,324393
ecf_tile-pileup-v2,bench_jet_interval_cycles,94
ecf_tile-pileup-v2,bench_result_latency_cycles,193
ecf_tile-pileup-v2,cell_area_um2,6147.74
ecf_tile-pileup-v2,core_area_um2,15048.3
ecf_tile-pileup-v2,die_area_um2,15597.3
ecf_tile-pileup-v2,excepted_endpoints,676
ecf_tile-pileup-v2,exceptions,12
ecf_tile-pileup-v2,hold_slack_ns,0.005166
ecf_tile-pileup-v2,max_delays_ns,10.943
ecf_tile-pileup-v2,period_ns,0.943
ecf_tile-pileup-v2,power_mw,45.6201
ecf_tile-pileup-v2,setup_slack_ns,0.018635
ecf_tile-pileup-v2,synth_cells,36314
ecf_tile-pileup-v2,timed_endpoints,30472
ecf_tile-pileup-v2,wire_length_um,321744
ecf_tile-v2,bench_jet_interval_cycles,94
ecf_tile-v2,bench_result_latency_cycles,193
ecf_tile-v2,cell_area_um2,5723.04
ecf_tile-v2,core_area_um2,15048.3
ecf_tile-v2,die_area_um2,15597.3
ecf_tile-v2,excepted_endpoints,316
ecf_tile-v2,exceptions,12
ecf_tile-v2,hold_slack_ns,0.002645
ecf_tile-v2,max_delays_ns,10.943
ecf_tile-v2,period_ns,0.943
ecf_tile-v2,power_mw,45.0642
ecf_tile-v2,setup_slack_ns,0.003228
ecf_tile-v2,synth_cells,34088
ecf_tile-v2,timed_endpoints,28726
ecf_tile-v2,wire_length_um,289131
ecf_tile_fast,bench_jet_interval_cycles,94
ecf_tile_fast,bench_result_latency_cycles,193
ecf_tile_fast,cell_area_um2,5904.27
ecf_tile_fast,core_area_um2,15048.3
ecf_tile_fast,die_area_um2,15597.3
ecf_tile_fast,excepted_endpoints,316
ecf_tile_fast,exceptions,12
ecf_tile_fast,hold_slack_ns,0.007643
ecf_tile_fast,max_delays_ns,10.833
ecf_tile_fast,period_ns,0.833
ecf_tile_fast,power_mw,50.3795
ecf_tile_fast,setup_slack_ns,0.045582
ecf_tile_fast,synth_cells,34640
ecf_tile_fast,timed_endpoints,28676
ecf_tile_fast,wire_length_um,293472
ecf_tile_fast-eco1,bench_jet_interval_cycles,94
ecf_tile_fast-eco1,bench_result_latency_cycles,193
ecf_tile_fast-eco1,cell_area_um2,5904.27
ecf_tile_fast-eco1,core_area_um2,15048.3
ecf_tile_fast-eco1,die_area_um2,15597.3
ecf_tile_fast-eco1,excepted_endpoints,316
ecf_tile_fast-eco1,exceptions,12
ecf_tile_fast-eco1,hold_slack_ns,0.007643
ecf_tile_fast-eco1,max_delays_ns,10.833
ecf_tile_fast-eco1,period_ns,0.833
ecf_tile_fast-eco1,power_mw,50.3797
ecf_tile_fast-eco1,setup_slack_ns,0.045582
ecf_tile_fast-eco1,synth_cells,34687
ecf_tile_fast-eco1,timed_endpoints,28676
ecf_tile_fast-eco1,wire_length_um,293514
ecf_tile_fast-eco2,bench_jet_interval_cycles,94
ecf_tile_fast-eco2,bench_result_latency_cycles,193
ecf_tile_fast-eco2,cell_area_um2,5904.27
ecf_tile_fast-eco2,core_area_um2,15048.3
ecf_tile_fast-eco2,die_area_um2,15597.3
ecf_tile_fast-eco2,excepted_endpoints,318
ecf_tile_fast-eco2,exceptions,12
ecf_tile_fast-eco2,hold_slack_ns,0.007659
ecf_tile_fast-eco2,max_delays_ns,10.833
ecf_tile_fast-eco2,period_ns,0.833
ecf_tile_fast-eco2,power_mw,50.3873
ecf_tile_fast-eco2,setup_slack_ns,0.045582
ecf_tile_fast-eco2,synth_cells,34012
ecf_tile_fast-eco2,timed_endpoints,28680
ecf_tile_fast-eco2,wire_length_um,294360
ecf_tile_fast-pileup,bench_jet_interval_cycles,94
ecf_tile_fast-pileup,bench_result_latency_cycles,193
ecf_tile_fast-pileup,cell_area_um2,6095.46
ecf_tile_fast-pileup,core_area_um2,15048.3
ecf_tile_fast-pileup,die_area_um2,15597.3
ecf_tile_fast-pileup,excepted_endpoints,672
ecf_tile_fast-pileup,exceptions,12
ecf_tile_fast-pileup,hold_slack_ns,0.006535
ecf_tile_fast-pileup,max_delays_ns,10.833
ecf_tile_fast-pileup,period_ns,0.833
ecf_tile_fast-pileup,power_mw,51.4126
ecf_tile_fast-pileup,setup_slack_ns,0.033038
ecf_tile_fast-pileup,synth_cells,36903
ecf_tile_fast-pileup,timed_endpoints,30420
ecf_tile_fast-pileup,wire_length_um,333768
ecf_tile_fast-pileup-eco2,bench_jet_interval_cycles,94
ecf_tile_fast-pileup-eco2,bench_result_latency_cycles,193
ecf_tile_fast-pileup-eco2,cell_area_um2,6095.46
ecf_tile_fast-pileup-eco2,core_area_um2,15048.3
ecf_tile_fast-pileup-eco2,die_area_um2,15597.3
ecf_tile_fast-pileup-eco2,excepted_endpoints,674
ecf_tile_fast-pileup-eco2,exceptions,12
ecf_tile_fast-pileup-eco2,hold_slack_ns,0.006634
ecf_tile_fast-pileup-eco2,max_delays_ns,10.833
ecf_tile_fast-pileup-eco2,period_ns,0.833
ecf_tile_fast-pileup-eco2,power_mw,51.4191
ecf_tile_fast-pileup-eco2,setup_slack_ns,0.034592
ecf_tile_fast-pileup-eco2,synth_cells,36769
ecf_tile_fast-pileup-eco2,timed_endpoints,30424
ecf_tile_fast-pileup-eco2,wire_length_um,334736
ecf_tile_fast-pileup-v2,bench_jet_interval_cycles,94
ecf_tile_fast-pileup-v2,bench_result_latency_cycles,193
ecf_tile_fast-pileup-v2,cell_area_um2,6087.76
ecf_tile_fast-pileup-v2,core_area_um2,15048.3
ecf_tile_fast-pileup-v2,die_area_um2,15597.3
ecf_tile_fast-pileup-v2,excepted_endpoints,680
ecf_tile_fast-pileup-v2,exceptions,12
ecf_tile_fast-pileup-v2,hold_slack_ns,0.010151
ecf_tile_fast-pileup-v2,max_delays_ns,10.833
ecf_tile_fast-pileup-v2,period_ns,0.833
ecf_tile_fast-pileup-v2,power_mw,48.104
ecf_tile_fast-pileup-v2,setup_slack_ns,0.019472
ecf_tile_fast-pileup-v2,synth_cells,36314
ecf_tile_fast-pileup-v2,timed_endpoints,30474
ecf_tile_fast-pileup-v2,wire_length_um,339126
ecf_tile_fast-v2,bench_jet_interval_cycles,94
ecf_tile_fast-v2,bench_result_latency_cycles,193
ecf_tile_fast-v2,cell_area_um2,6027.62
ecf_tile_fast-v2,core_area_um2,15048.3
ecf_tile_fast-v2,die_area_um2,15597.3
ecf_tile_fast-v2,excepted_endpoints,316
ecf_tile_fast-v2,exceptions,12
ecf_tile_fast-v2,hold_slack_ns,0.00793
ecf_tile_fast-v2,max_delays_ns,10.833
ecf_tile_fast-v2,period_ns,0.833
ecf_tile_fast-v2,power_mw,48.3241
ecf_tile_fast-v2,setup_slack_ns,0.021905
ecf_tile_fast-v2,synth_cells,34088
ecf_tile_fast-v2,timed_endpoints,28726
ecf_tile_fast-v2,wire_length_um,289896
