name,figure,value
einbeck_lzp,bench_block_cycles,2290
einbeck_lzp,bench_hold_block_cycles,2512
einbeck_lzp,bench_latency_block_cycles,2294
einbeck_lzp,bench_tokens_ahead,619
einbeck_lzp,cell_area_um2,8709.79
einbeck_lzp,core_area_um2,97619.2
einbeck_lzp,die_area_um2,100354
einbeck_lzp,excepted_endpoints,1836
einbeck_lzp,exceptions,16
einbeck_lzp,hold_slack_ns,0.010935
einbeck_lzp,max_delays_ns,1.25
einbeck_lzp,period_ns,1.25
einbeck_lzp,power_mw,156.75
einbeck_lzp,setup_slack_ns,0.164691
einbeck_lzp,synth_cells,50737
einbeck_lzp,timed_endpoints,38470
einbeck_lzp,wire_length_um,470510
einbeck_lzp_compact,bench_block_cycles,2290
einbeck_lzp_compact,bench_hold_block_cycles,2512
einbeck_lzp_compact,bench_latency_block_cycles,2294
einbeck_lzp_compact,bench_tokens_ahead,619
einbeck_lzp_compact,cell_area_um2,8697.87
einbeck_lzp_compact,core_area_um2,59937.8
einbeck_lzp_compact,core_aspect,1.25006
einbeck_lzp_compact,die_area_um2,62084.9
einbeck_lzp_compact,excepted_endpoints,1836
einbeck_lzp_compact,exceptions,16
einbeck_lzp_compact,hold_slack_ns,0.016031
einbeck_lzp_compact,max_delays_ns,1.25
einbeck_lzp_compact,period_ns,1.25
einbeck_lzp_compact,power_mw,156.685
einbeck_lzp_compact,setup_slack_ns,0.103001
einbeck_lzp_compact,synth_cells,50737
einbeck_lzp_compact,timed_endpoints,38470
einbeck_lzp_compact,wire_length_um,476339
einbeck_lzp_compact_eco1,bench_block_cycles,2290
einbeck_lzp_compact_eco1,bench_hold_block_cycles,2512
einbeck_lzp_compact_eco1,bench_latency_block_cycles,2294
einbeck_lzp_compact_eco1,bench_tokens_ahead,619
einbeck_lzp_compact_eco1,cell_area_um2,8952.63
einbeck_lzp_compact_eco1,core_area_um2,59937.8
einbeck_lzp_compact_eco1,core_aspect,1.25006
einbeck_lzp_compact_eco1,die_area_um2,62084.9
einbeck_lzp_compact_eco1,excepted_endpoints,1836
einbeck_lzp_compact_eco1,exceptions,16
einbeck_lzp_compact_eco1,hold_slack_ns,0.018067
einbeck_lzp_compact_eco1,max_delays_ns,1.25
einbeck_lzp_compact_eco1,period_ns,1.25
einbeck_lzp_compact_eco1,power_mw,156.82
einbeck_lzp_compact_eco1,setup_slack_ns,0.142688
einbeck_lzp_compact_eco1,synth_cells,50396
einbeck_lzp_compact_eco1,timed_endpoints,38666
einbeck_lzp_compact_eco1,wire_length_um,472465
einbeck_lzp_compact_eco2,bench_block_cycles,2290
einbeck_lzp_compact_eco2,bench_hold_block_cycles,2512
einbeck_lzp_compact_eco2,bench_latency_block_cycles,2294
einbeck_lzp_compact_eco2,bench_tokens_ahead,619
einbeck_lzp_compact_eco2,cell_area_um2,8952.63
einbeck_lzp_compact_eco2,core_area_um2,59937.8
einbeck_lzp_compact_eco2,core_aspect,1.25006
einbeck_lzp_compact_eco2,die_area_um2,62084.9
einbeck_lzp_compact_eco2,excepted_endpoints,1846
einbeck_lzp_compact_eco2,exceptions,16
einbeck_lzp_compact_eco2,hold_slack_ns,0.009524
einbeck_lzp_compact_eco2,max_delays_ns,1.25
einbeck_lzp_compact_eco2,period_ns,1.25
einbeck_lzp_compact_eco2,power_mw,156.849
einbeck_lzp_compact_eco2,setup_slack_ns,0.142688
einbeck_lzp_compact_eco2,synth_cells,47981
einbeck_lzp_compact_eco2,timed_endpoints,38674
einbeck_lzp_compact_eco2,wire_length_um,475516
einbeck_lzp_compact_spares,bench_block_cycles,2290
einbeck_lzp_compact_spares,bench_hold_block_cycles,2512
einbeck_lzp_compact_spares,bench_latency_block_cycles,2294
einbeck_lzp_compact_spares,bench_tokens_ahead,619
einbeck_lzp_compact_spares,cell_area_um2,8952.63
einbeck_lzp_compact_spares,core_area_um2,59937.8
einbeck_lzp_compact_spares,core_aspect,1.25006
einbeck_lzp_compact_spares,die_area_um2,62084.9
einbeck_lzp_compact_spares,excepted_endpoints,1836
einbeck_lzp_compact_spares,exceptions,16
einbeck_lzp_compact_spares,hold_slack_ns,0.017987
einbeck_lzp_compact_spares,max_delays_ns,1.25
einbeck_lzp_compact_spares,period_ns,1.25
einbeck_lzp_compact_spares,power_mw,156.726
einbeck_lzp_compact_spares,setup_slack_ns,0.142688
einbeck_lzp_compact_spares,synth_cells,50737
einbeck_lzp_compact_spares,timed_endpoints,38652
einbeck_lzp_compact_spares,wire_length_um,467702
einbeck_lzp_eco1,bench_block_cycles,2290
einbeck_lzp_eco1,bench_hold_block_cycles,2512
einbeck_lzp_eco1,bench_latency_block_cycles,2294
einbeck_lzp_eco1,bench_tokens_ahead,619
einbeck_lzp_eco1,cell_area_um2,8723.23
einbeck_lzp_eco1,core_area_um2,97619.2
einbeck_lzp_eco1,die_area_um2,100354
einbeck_lzp_eco1,excepted_endpoints,1836
einbeck_lzp_eco1,exceptions,16
einbeck_lzp_eco1,hold_slack_ns,0.010112
einbeck_lzp_eco1,max_delays_ns,1.25
einbeck_lzp_eco1,period_ns,1.25
einbeck_lzp_eco1,power_mw,156.802
einbeck_lzp_eco1,setup_slack_ns,0.164691
einbeck_lzp_eco1,synth_cells,50396
einbeck_lzp_eco1,timed_endpoints,38498
einbeck_lzp_eco1,wire_length_um,471444
einbeck_lzp_eco2,bench_block_cycles,2290
einbeck_lzp_eco2,bench_hold_block_cycles,2512
einbeck_lzp_eco2,bench_latency_block_cycles,2294
einbeck_lzp_eco2,bench_tokens_ahead,619
einbeck_lzp_eco2,cell_area_um2,8729.8
einbeck_lzp_eco2,core_area_um2,97619.2
einbeck_lzp_eco2,die_area_um2,100354
einbeck_lzp_eco2,excepted_endpoints,1846
einbeck_lzp_eco2,exceptions,16
einbeck_lzp_eco2,hold_slack_ns,0.01103
einbeck_lzp_eco2,max_delays_ns,1.25
einbeck_lzp_eco2,period_ns,1.25
einbeck_lzp_eco2,power_mw,156.823
einbeck_lzp_eco2,setup_slack_ns,0.164687
einbeck_lzp_eco2,synth_cells,47981
einbeck_lzp_eco2,timed_endpoints,38514
einbeck_lzp_eco2,wire_length_um,473730
