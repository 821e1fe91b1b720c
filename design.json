{
 "top": "stx_top",
 "files": [
  "rtl/stx_apb_regs.v",
  "rtl/stx_clock_gate.v",
  "rtl/stx_collect.v",
  "rtl/stx_engine.v",
  "rtl/stx_engine_backtrace.v",
  "rtl/stx_engine_cost.v",
  "rtl/stx_engine_fifo.v",
  "rtl/stx_engine_finish.v",
  "rtl/stx_engine_minimum.v",
  "rtl/stx_engine_pass.v",
  "rtl/stx_engine_transition.v",
  "rtl/stx_link_rx.v",
  "rtl/stx_load.v",
  "rtl/stx_mbist.v",
  "rtl/stx_mbist_seq.v",
  "rtl/stx_prefix.v",
  "rtl/stx_reduce.v",
  "rtl/stx_reset_sync.v",
  "rtl/stx_score.v",
  "rtl/stx_sram_1p_256x48.v",
  "rtl/stx_sram_1p_512x32.v",
  "rtl/stx_sram_2p_512x16.v",
  "rtl/stx_sram_2p_512x32.v",
  "rtl/stx_stream_tx.v",
  "rtl/stx_sync.v",
  "rtl/stx_tap.v",
  "rtl/stx_top.v",
  "rtl/stx_top_control.v",
  "rtl/stx_top_settings.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.696,
   "target_ns": 8.696
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "tck",
   "period_ns": 50.0,
   "target_ns": 50.0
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
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "stx_top_tb",
  "files": [
   "tb/stx_top_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure +seed=7",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_tap",
   "+test=bist",
   "+test=burst",
   "+test=spacing",
   "+test=flat",
   "+test=apb_write",
   "+test=restart",
   "+test=bist_fault +memory_fault=prefix_a.a,prefix_b.b,path_cost"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/stx_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "stx_engine"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/stx_top/config.mk",
  "sdc": [
   "constraints/stx_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_column_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}