{
 "top": "einbeck_lzp",
 "files": [
  "rtl/lzp_pkg.sv",
  "rtl/lzp_sram_2048x39.sv",
  "rtl/lzp_sram_256x64.sv",
  "rtl/lzp_rf_128x64.sv",
  "rtl/lzp_clock_gate.sv",
  "rtl/lzp_sync2.sv",
  "rtl/lzp_reset_sync.sv",
  "rtl/lzp_apb.sv",
  "rtl/lzp_ctrl_cdc.sv",
  "rtl/lzp_status_cdc.sv",
  "rtl/lzp_input.sv",
  "rtl/lzp_greedy.sv",
  "rtl/lzp_hist.sv",
  "rtl/lzp_huff_leaves.sv",
  "rtl/lzp_huff_dist.sv",
  "rtl/lzp_huff_merge.sv",
  "rtl/lzp_huff_depth.sv",
  "rtl/lzp_huff.sv",
  "rtl/lzp_cost.sv",
  "rtl/lzp_min_node.sv",
  "rtl/lzp_dp.sv",
  "rtl/lzp_cand_store.sv",
  "rtl/lzp_choice_store.sv",
  "rtl/lzp_trace.sv",
  "rtl/lzp_out_stage.sv",
  "rtl/lzp_sched.sv",
  "rtl/einbeck_lzp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "einbeck_lzp_tb",
  "files": [
   "model/lzp_model_pkg.sv",
   "tb/lzp_tb_pkg.sv",
   "tb/einbeck_lzp_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=stalls +seed=2",
   "+test=stalls +seed=11",
   "+test=directed +seed=3",
   "+test=long_stall +seed=4",
   "+test=latency +seed=5",
   "+test=hold +seed=6",
   "+test=core_reset +seed=7",
   "+test=apb_reset +seed=8",
   "+test=min_reset +seed=9 +verilator+rand+reset+2",
   "+test=apb +seed=10",
   "+test=mixed +seed=12"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/lzp_model_pkg.sv",
 "macros": [
  "fakeram7_2048x39",
  "fakeregfile_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_block_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}