name,figure,value
einbeck_lzp,bench_block_cycles,2290
einbeck_lzp,bench_hold_block_cycles,2512
einbeck_lzp,bench_latency_block_cycles,2294
einbeck_lzp,bench_tokens_ahead,619
einbeck_lzp,cell_area_um2,8747.56
einbeck_lzp,core_area_um2,97619.2
einbeck_lzp,die_area_um2,100354
einbeck_lzp,excepted_endpoints,1770
einbeck_lzp,exceptions,16
einbeck_lzp,hold_slack_ns,0.011352
einbeck_lzp,max_delays_ns,1.25
einbeck_lzp,period_ns,1.25
einbeck_lzp,power_mw,156.941
einbeck_lzp,setup_slack_ns,0.170697
einbeck_lzp,synth_cells,50512
einbeck_lzp,timed_endpoints,38474
einbeck_lzp,wire_length_um,468500
einbeck_lzp_compact,bench_block_cycles,2290
einbeck_lzp_compact,bench_hold_block_cycles,2512
einbeck_lzp_compact,bench_latency_block_cycles,2294
einbeck_lzp_compact,bench_tokens_ahead,619
einbeck_lzp_compact,cell_area_um2,8752.32
einbeck_lzp_compact,core_area_um2,59937.8
einbeck_lzp_compact,core_aspect,1.25006
einbeck_lzp_compact,die_area_um2,62084.9
einbeck_lzp_compact,excepted_endpoints,1770
einbeck_lzp_compact,exceptions,16
einbeck_lzp_compact,hold_slack_ns,0.004116
einbeck_lzp_compact,max_delays_ns,1.25
einbeck_lzp_compact,period_ns,1.25
einbeck_lzp_compact,power_mw,156.887
einbeck_lzp_compact,setup_slack_ns,0.134641
einbeck_lzp_compact,synth_cells,50512
einbeck_lzp_compact,timed_endpoints,38474
einbeck_lzp_compact,wire_length_um,556385
einbeck_lzp_compact_eco1,bench_block_cycles,2290
einbeck_lzp_compact_eco1,bench_hold_block_cycles,2512
einbeck_lzp_compact_eco1,bench_latency_block_cycles,2294
einbeck_lzp_compact_eco1,bench_tokens_ahead,619
einbeck_lzp_compact_eco1,cell_area_um2,8967.81
einbeck_lzp_compact_eco1,core_area_um2,59937.8
einbeck_lzp_compact_eco1,core_aspect,1.25006
einbeck_lzp_compact_eco1,die_area_um2,62084.9
einbeck_lzp_compact_eco1,excepted_endpoints,1770
einbeck_lzp_compact_eco1,exceptions,16
einbeck_lzp_compact_eco1,hold_slack_ns,0.013917
einbeck_lzp_compact_eco1,max_delays_ns,1.25
einbeck_lzp_compact_eco1,period_ns,1.25
einbeck_lzp_compact_eco1,power_mw,156.876
einbeck_lzp_compact_eco1,setup_slack_ns,0.179239
einbeck_lzp_compact_eco1,synth_cells,50028
einbeck_lzp_compact_eco1,timed_endpoints,38682
einbeck_lzp_compact_eco1,wire_length_um,473247
einbeck_lzp_compact_eco2,bench_block_cycles,2290
einbeck_lzp_compact_eco2,bench_hold_block_cycles,2512
einbeck_lzp_compact_eco2,bench_latency_block_cycles,2294
einbeck_lzp_compact_eco2,bench_tokens_ahead,619
einbeck_lzp_compact_eco2,cell_area_um2,8967.81
einbeck_lzp_compact_eco2,core_area_um2,59937.8
einbeck_lzp_compact_eco2,core_aspect,1.25006
einbeck_lzp_compact_eco2,die_area_um2,62084.9
einbeck_lzp_compact_eco2,excepted_endpoints,1780
einbeck_lzp_compact_eco2,exceptions,16
einbeck_lzp_compact_eco2,hold_slack_ns,0.013901
einbeck_lzp_compact_eco2,max_delays_ns,1.25
einbeck_lzp_compact_eco2,period_ns,1.25
einbeck_lzp_compact_eco2,power_mw,156.903
einbeck_lzp_compact_eco2,setup_slack_ns,0.179196
einbeck_lzp_compact_eco2,synth_cells,48101
einbeck_lzp_compact_eco2,timed_endpoints,38690
einbeck_lzp_compact_eco2,wire_length_um,475944
einbeck_lzp_compact_spares,bench_block_cycles,2290
einbeck_lzp_compact_spares,bench_hold_block_cycles,2512
einbeck_lzp_compact_spares,bench_latency_block_cycles,2294
einbeck_lzp_compact_spares,bench_tokens_ahead,619
einbeck_lzp_compact_spares,cell_area_um2,8967.81
einbeck_lzp_compact_spares,core_area_um2,59937.8
einbeck_lzp_compact_spares,core_aspect,1.25006
einbeck_lzp_compact_spares,die_area_um2,62084.9
einbeck_lzp_compact_spares,excepted_endpoints,1770
einbeck_lzp_compact_spares,exceptions,16
einbeck_lzp_compact_spares,hold_slack_ns,0.013975
einbeck_lzp_compact_spares,max_delays_ns,1.25
einbeck_lzp_compact_spares,period_ns,1.25
einbeck_lzp_compact_spares,power_mw,156.783
einbeck_lzp_compact_spares,setup_slack_ns,0.179157
einbeck_lzp_compact_spares,synth_cells,50512
einbeck_lzp_compact_spares,timed_endpoints,38668
einbeck_lzp_compact_spares,wire_length_um,468439
einbeck_lzp_eco1,bench_block_cycles,2290
einbeck_lzp_eco1,bench_hold_block_cycles,2512
einbeck_lzp_eco1,bench_latency_block_cycles,2294
einbeck_lzp_eco1,bench_tokens_ahead,619
einbeck_lzp_eco1,cell_area_um2,8761.01
einbeck_lzp_eco1,core_area_um2,97619.2
einbeck_lzp_eco1,die_area_um2,100354
einbeck_lzp_eco1,excepted_endpoints,1770
einbeck_lzp_eco1,exceptions,16
einbeck_lzp_eco1,hold_slack_ns,0.009768
einbeck_lzp_eco1,max_delays_ns,1.25
einbeck_lzp_eco1,period_ns,1.25
einbeck_lzp_eco1,power_mw,156.995
einbeck_lzp_eco1,setup_slack_ns,0.170607
einbeck_lzp_eco1,synth_cells,50028
einbeck_lzp_eco1,timed_endpoints,38502
einbeck_lzp_eco1,wire_length_um,469503
einbeck_lzp_eco2,bench_block_cycles,2290
einbeck_lzp_eco2,bench_hold_block_cycles,2512
einbeck_lzp_eco2,bench_latency_block_cycles,2294
einbeck_lzp_eco2,bench_tokens_ahead,619
einbeck_lzp_eco2,cell_area_um2,8767.58
einbeck_lzp_eco2,core_area_um2,97619.2
einbeck_lzp_eco2,die_area_um2,100354
einbeck_lzp_eco2,excepted_endpoints,1780
einbeck_lzp_eco2,exceptions,16
einbeck_lzp_eco2,hold_slack_ns,0.009768
einbeck_lzp_eco2,max_delays_ns,1.25
einbeck_lzp_eco2,period_ns,1.25
einbeck_lzp_eco2,power_mw,157.019
einbeck_lzp_eco2,setup_slack_ns,0.157785
einbeck_lzp_eco2,synth_cells,48101
einbeck_lzp_eco2,timed_endpoints,38518
einbeck_lzp_eco2,wire_length_um,471960
