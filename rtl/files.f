rtl/lzp_pkg.sv
rtl/lzp_sram_2048x39.sv
rtl/lzp_sram_256x64.sv
rtl/lzp_rf_128x64.sv
rtl/lzp_clock_gate.sv
rtl/lzp_sync2.sv
rtl/lzp_reset_sync.sv
rtl/lzp_apb.sv
rtl/lzp_ctrl_cdc.sv
rtl/lzp_status_cdc.sv
rtl/lzp_input.sv
rtl/lzp_greedy.sv
rtl/lzp_hist.sv
rtl/lzp_huff_leaves.sv
rtl/lzp_huff_dist.sv
rtl/lzp_huff_merge.sv
rtl/lzp_huff_depth.sv
rtl/lzp_huff.sv
rtl/lzp_cost.sv
rtl/lzp_min_node.sv
rtl/lzp_dp.sv
rtl/lzp_cand_store.sv
rtl/lzp_choice_store.sv
rtl/lzp_trace.sv
rtl/lzp_out_stage.sv
rtl/lzp_sched.sv
rtl/einbeck_lzp.sv
