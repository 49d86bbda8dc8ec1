{
 "top": "rpm_engine",
 "files": [
  "rtl/rpm_pkg.sv",
  "rtl/rpm_ahb_slave.sv",
  "rtl/rpm_chain_map.sv",
  "rtl/rpm_clock_gate.sv",
  "rtl/rpm_desc_buffer.sv",
  "rtl/rpm_engine.sv",
  "rtl/rpm_fwd_parse.sv",
  "rtl/rpm_fwd_pipe.sv",
  "rtl/rpm_header_insert.sv",
  "rtl/rpm_learn_issue.sv",
  "rtl/rpm_lookup_issue.sv",
  "rtl/rpm_reg_cdc.sv",
  "rtl/rpm_regfile_64x64.sv",
  "rtl/rpm_regs.sv",
  "rtl/rpm_reset_sync.sv",
  "rtl/rpm_rev_key.sv",
  "rtl/rpm_skid.sv",
  "rtl/rpm_slice.sv",
  "rtl/rpm_slice_ager.sv",
  "rtl/rpm_slice_arbiter.sv",
  "rtl/rpm_slice_credit.sv",
  "rtl/rpm_slice_learn.sv",
  "rtl/rpm_slice_pending.sv",
  "rtl/rpm_slice_table.sv",
  "rtl/rpm_slice_way.sv",
  "rtl/rpm_sram_256x128.sv",
  "rtl/rpm_sram_256x64.sv",
  "rtl/rpm_strip.sv",
  "rtl/rpm_sync.sv"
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
   "tb/rpm_tb.sv"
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
