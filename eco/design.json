{
 "top": "crepe_hse",
 "files": [
  "build/eco/src/rtl/crepe_clock_gate.sv",
  "build/eco/src/rtl/crepe_reset_sync.sv",
  "build/eco/src/rtl/crepe_reset_copy.sv",
  "build/eco/src/rtl/crepe_clkgen.sv",
  "build/eco/src/rtl/crepe_sram_256x64.sv",
  "build/eco/src/rtl/crepe_sram_128x64.sv",
  "build/eco/src/rtl/crepe_multiplier.sv",
  "build/eco/src/rtl/crepe_sqrt.sv",
  "build/eco/src/rtl/crepe_divider.sv",
  "build/eco/src/rtl/crepe_gold.sv",
  "build/eco/src/rtl/crepe_channel.sv",
  "build/eco/src/rtl/crepe_snapshot.sv",
  "build/eco/src/rtl/crepe_pass_ctrl.sv",
  "build/eco/src/rtl/crepe_ingest.sv",
  "build/eco/src/rtl/crepe_orbit_mem.sv",
  "build/eco/src/rtl/crepe_predictor.sv",
  "build/eco/src/rtl/crepe_solver.sv",
  "build/eco/src/rtl/crepe_seq.sv",
  "build/eco/src/rtl/crepe_axi_regs.sv",
  "build/eco/src/rtl/crepe_hse.sv"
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
   "build/eco/src/tb/crepe_hse_tb.sv"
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