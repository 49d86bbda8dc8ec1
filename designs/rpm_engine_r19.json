{
 "top": "rpm_engine",
 "files": [
  "build/eco/ahb_reset/src/rtl/rpm_pkg.sv",
  "build/eco/ahb_reset/src/rtl/rpm_ahb_slave.sv",
  "build/eco/ahb_reset/src/rtl/rpm_chain_map.sv",
  "build/eco/ahb_reset/src/rtl/rpm_clock_gate.sv",
  "build/eco/ahb_reset/src/rtl/rpm_desc_buffer.sv",
  "build/eco/ahb_reset/src/rtl/rpm_engine.sv",
  "build/eco/ahb_reset/src/rtl/rpm_fwd_parse.sv",
  "build/eco/ahb_reset/src/rtl/rpm_fwd_pipe.sv",
  "build/eco/ahb_reset/src/rtl/rpm_header_insert.sv",
  "build/eco/ahb_reset/src/rtl/rpm_learn_issue.sv",
  "build/eco/ahb_reset/src/rtl/rpm_lookup_issue.sv",
  "build/eco/ahb_reset/src/rtl/rpm_reg_cdc.sv",
  "build/eco/ahb_reset/src/rtl/rpm_regfile_64x64.sv",
  "build/eco/ahb_reset/src/rtl/rpm_regs.sv",
  "build/eco/ahb_reset/src/rtl/rpm_reset_sync.sv",
  "build/eco/ahb_reset/src/rtl/rpm_rev_key.sv",
  "build/eco/ahb_reset/src/rtl/rpm_skid.sv",
  "build/eco/ahb_reset/src/rtl/rpm_slice.sv",
  "build/eco/ahb_reset/src/rtl/rpm_slice_ager.sv",
  "build/eco/ahb_reset/src/rtl/rpm_slice_arbiter.sv",
  "build/eco/ahb_reset/src/rtl/rpm_slice_credit.sv",
  "build/eco/ahb_reset/src/rtl/rpm_slice_learn.sv",
  "build/eco/ahb_reset/src/rtl/rpm_slice_pending.sv",
  "build/eco/ahb_reset/src/rtl/rpm_slice_table.sv",
  "build/eco/ahb_reset/src/rtl/rpm_slice_way.sv",
  "build/eco/ahb_reset/src/rtl/rpm_sram_256x128.sv",
  "build/eco/ahb_reset/src/rtl/rpm_sram_256x64.sv",
  "build/eco/ahb_reset/src/rtl/rpm_strip.sv",
  "build/eco/ahb_reset/src/rtl/rpm_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "fab_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rpm_tb",
  "files": [
   "build/eco/ahb_reset/src/tb/rpm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 12,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=backpressure",
   "+test=learn_order",
   "+test=hot_slice",
   "+test=headers",
   "+test=aging",
   "+test=chain_map",
   "+test=core_reset",
   "+test=fab_reset",
   "+test=pending_full",
   "+test=ager_pending_fabric"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "refmodel/rpm_ref.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_64x64",
  "rpm_slice"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rpm_engine.mk",
  "sdc": [
   "constraints/rpm_engine_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fwd_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
