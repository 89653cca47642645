{
 "top": "xcm",
 "files": [
  "rtl/xcm_pkg.sv",
  "rtl/xcm_bank_pkg.sv",
  "rtl/xcm_clock_gate.sv",
  "rtl/xcm_sram_tag.sv",
  "rtl/xcm_sram_ctx.sv",
  "rtl/xcm_sram_fine.sv",
  "rtl/xcm_sram_coarse.sv",
  "rtl/xcm_bank_queue.sv",
  "rtl/xcm_bank_pending.sv",
  "rtl/xcm_bank_pipe.sv",
  "rtl/xcm_bank_lists.sv",
  "rtl/xcm_bank_expiry.sv",
  "rtl/xcm_bank.sv",
  "rtl/xcm_sync.sv",
  "rtl/xcm_reset_sync.sv",
  "rtl/xcm_hash.sv",
  "rtl/xcm_unhash.sv",
  "rtl/xcm_ingress.sv",
  "rtl/xcm_issue.sv",
  "rtl/xcm_s0.sv",
  "rtl/xcm_r0.sv",
  "rtl/xcm_combiner.sv",
  "rtl/xcm_rob.sv",
  "rtl/xcm_commit.sv",
  "rtl/xcm_timeout.sv",
  "rtl/xcm_prescaler.sv",
  "rtl/xcm_timebase.sv",
  "rtl/xcm_regs.sv",
  "rtl/xcm.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "reg_clk",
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
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "xcm_tb",
  "files": [
   "tb/xcm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=opcodes +also=rob_east",
   "+test=latency +also=tmooldest",
   "+test=peak +also=tmoblock",
   "+test=workload",
   "+test=tables",
   "+test=backpressure +also=older_odd",
   "+test=timers",
   "+test=tmostall +also=tmotwin",
   "+test=regs",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
   "+test=l1",
   "+test=mixed +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/xcm_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_64x28",
  "xcm_bank"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config/xcm.mk",
  "sdc": [
   "constraints/xcm.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sustained_events_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
