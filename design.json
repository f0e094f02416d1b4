{
 "top": "crepe_hse",
 "files": [
  "rtl/crepe_clock_gate.sv",
  "rtl/crepe_reset_sync.sv",
  "rtl/crepe_reset_copy.sv",
  "rtl/crepe_clkgen.sv",
  "rtl/crepe_sram_256x64.sv",
  "rtl/crepe_sram_128x64.sv",
  "rtl/crepe_multiplier.sv",
  "rtl/crepe_sqrt.sv",
  "rtl/crepe_divider.sv",
  "rtl/crepe_gold.sv",
  "rtl/crepe_channel.sv",
  "rtl/crepe_snapshot.sv",
  "rtl/crepe_pass_ctrl.sv",
  "rtl/crepe_ingest.sv",
  "rtl/crepe_orbit_mem.sv",
  "rtl/crepe_predictor.sv",
  "rtl/crepe_solver.sv",
  "rtl/crepe_seq.sv",
  "rtl/crepe_axi_regs.sv",
  "rtl/crepe_hse.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_in",
   "period_ns": 0.941177,
   "target_ns": 0.941177
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_h_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_q_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "crepe_hse_tb",
  "files": [
   "tb/crepe_hse_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=regs",
   "+test=memory",
   "+test=correlator_beidou",
   "+test=correlator_gps",
   "+test=search",
   "+test=failures",
   "+test=reset_alone",
   "+test=reset_together",
   "+test=reset_random",
   "+test=reset_crossing",
   "+test=capture"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/engine.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/crepe_hse_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pass_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}