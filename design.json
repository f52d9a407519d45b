{
 "top": "laiwu_gemv",
 "files": [
  "rtl/laiwu_accum.v",
  "rtl/laiwu_act_buf.v",
  "rtl/laiwu_bank.v",
  "rtl/laiwu_builder.v",
  "rtl/laiwu_clock_gate.v",
  "rtl/laiwu_codebook.v",
  "rtl/laiwu_complete.v",
  "rtl/laiwu_dispatch.v",
  "rtl/laiwu_dot4.v",
  "rtl/laiwu_gemv.v",
  "rtl/laiwu_lane.v",
  "rtl/laiwu_outlier.v",
  "rtl/laiwu_regs.v",
  "rtl/laiwu_reset_sync.v",
  "rtl/laiwu_seq.v",
  "rtl/laiwu_skid.v",
  "rtl/laiwu_sram_256x128.v",
  "rtl/laiwu_sram_256x32.v",
  "rtl/laiwu_sram_64x256.v",
  "rtl/laiwu_sync.v",
  "rtl/laiwu_xbar.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "laiwu_gemv_tb",
  "files": [
   "rtl/models/fakeram7_256x32.v",
   "rtl/models/fakeram7_64x256.v",
   "rtl/models/fakeram_256x128.v",
   "tb/laiwu_gemv_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/model_case"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=merge",
   "+test=stalls",
   "+test=small",
   "+test=chunks",
   "+test=errors",
   "+test=reset_core",
   "+test=reset_reg",
   "+test=reset_both",
   "+test=model_case",
   "+test=random +seed=1 +rounds=2",
   "+test=outlier_tail"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/laiwu_gemv_ref.py",
 "macros": [
  "fakeram7_256x32",
  "fakeram7_64x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/laiwu_gemv_func.sdc",
   "constraints/laiwu_gemv_shift.sdc"
  ]
 },
 "goal": {
  "figure": "chunk_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
