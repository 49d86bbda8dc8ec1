{
 "top": "rpm_slice",
 "files": [
  "rtl/rpm_pkg.sv",
  "rtl/rpm_clock_gate.sv",
  "rtl/rpm_sram_256x128.sv",
  "rtl/rpm_sram_256x64.sv",
  "rtl/rpm_slice.sv",
  "rtl/rpm_slice_ager.sv",
  "rtl/rpm_slice_arbiter.sv",
  "rtl/rpm_slice_credit.sv",
  "rtl/rpm_slice_learn.sv",
  "rtl/rpm_slice_pending.sv",
  "rtl/rpm_slice_table.sv",
  "rtl/rpm_slice_way.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "rpm_tb",
  "files": [
   "rtl/rpm_ahb_slave.sv",
   "rtl/rpm_chain_map.sv",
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
   "rtl/rpm_strip.sv",
   "rtl/rpm_sync.sv",
   "tb/rpm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 12,
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0",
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
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rpm_slice.mk",
  "sdc": [
   "constraints/rpm_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
