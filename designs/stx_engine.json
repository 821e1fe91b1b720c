{
 "top": "stx_engine",
 "files": [
  "rtl/stx_clock_gate.v",
  "rtl/stx_engine.v",
  "rtl/stx_engine_backtrace.v",
  "rtl/stx_engine_cost.v",
  "rtl/stx_engine_fifo.v",
  "rtl/stx_engine_finish.v",
  "rtl/stx_engine_minimum.v",
  "rtl/stx_engine_pass.v",
  "rtl/stx_engine_transition.v",
  "rtl/stx_mbist.v",
  "rtl/stx_reset_sync.v",
  "rtl/stx_sram_1p_256x48.v",
  "rtl/stx_sram_1p_512x32.v",
  "rtl/stx_sram_2p_512x16.v",
  "rtl/stx_sram_2p_512x32.v",
  "rtl/stx_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.696,
   "target_ns": 8.696
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "stx_engine_tb",
  "files": [
   "tb/stx_engine_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "plusargs": [
   "+test=onerow",
   "+test=urban",
   "+test=pair",
   "+test=flat",
   "+test=wrap",
   "+test=random",
   "+test=stall +seed=3",
   "+test=bist",
   "+test=bist_fault +memory_fault=path_cost",
   "+test=bist_fault +memory_fault=prefix_a.a,prefix_b.b,prefix_c.a",
   "+test=bist_fault +memory_fault=prefix_a.b,prefix_b.a,prefix_c.b,backptr",
   "+test=reset"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/stx_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x16_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/stx_engine/config.mk",
  "sdc": [
   "constraints/stx_engine/func.sdc"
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