{
 "top": "pf_slice",
 "files": [
  "rtl/pf_pkg.sv",
  "rtl/pf_sync2.sv",
  "rtl/pf_clock_gate.sv",
  "rtl/pf_tag_ram.sv",
  "rtl/pf_map_ram.sv",
  "rtl/pf_dmd_queue.sv",
  "rtl/pf_lookup_tag.sv",
  "rtl/pf_stride_test.sv",
  "rtl/pf_stride_pick.sv",
  "rtl/pf_lookup.sv",
  "rtl/pf_cand_queue.sv",
  "rtl/pf_ring_node.sv",
  "rtl/pf_slice_regs.sv",
  "rtl/pf_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "oxlip_pf_tb",
  "files": [
   "rtl/cand_steer.sv",
   "rtl/chan_port.sv",
   "rtl/dmd_ingress.sv",
   "rtl/oxlip_pf.sv",
   "rtl/ring_head.sv",
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/models/fakeram7_128x64.sv",
   "tb/models/fakeram_256x128.sv",
   "tb/pf_tb_ref.sv",
   "tb/oxlip_pf_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/bank_alternate.dmd.hex",
   "tests/cases/bank_alternate.exp.hex",
   "tests/cases/hot_zone.dmd.hex",
   "tests/cases/hot_zone.exp.hex",
   "tests/cases/latency.dmd.hex",
   "tests/cases/latency.exp.hex",
   "tests/cases/strides.dmd.hex",
   "tests/cases/strides.exp.hex",
   "tests/cases/workload.dmd.hex",
   "tests/cases/workload.exp.hex",
   "tests/cases/bank_alternate.info",
   "tests/cases/hot_zone.info",
   "tests/cases/latency.info",
   "tests/cases/strides.info",
   "tests/cases/workload.info"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=peak",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=hot_zone",
   "+test=bank_alternate",
   "+test=chan_block",
   "+test=cand_full",
   "+test=registers",
   "+test=strides",
   "+test=throttle"
  ],
  "instance": "dut.u_slice0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/__main__.py",
 "macros": [
  "fakeram7_128x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": null,
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
