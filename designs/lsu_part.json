{
 "top": "lsu_part",
 "files": [
  "rtl/lsu_pkg.sv",
  "rtl/lsu_bist_collar.sv",
  "rtl/lsu_bist_engine.sv",
  "rtl/lsu_clock_gate.sv",
  "rtl/lsu_mem_rf64x64.sv",
  "rtl/lsu_pack_convert.sv",
  "rtl/lsu_unpack.sv",
  "rtl/lsu_part_ready_reg.sv",
  "rtl/lsu_part_addrgen.sv",
  "rtl/lsu_part_beats.sv",
  "rtl/lsu_part_context.sv",
  "rtl/lsu_part_extract.sv",
  "rtl/lsu_part_intake.sv",
  "rtl/lsu_part_pack.sv",
  "rtl/lsu_part_request.sv",
  "rtl/lsu_part_split.sv",
  "rtl/lsu_part_unpack.sv",
  "rtl/lsu_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.892,
   "target_ns": 0.892
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lsu_tb",
  "files": [
   "rtl/lsu_sync.sv",
   "rtl/lsu_reset_sync.sv",
   "rtl/lsu_mem_ram256x128.sv",
   "rtl/lsu_mem_rf128x64.sv",
   "rtl/lsu_tap.sv",
   "rtl/lsu_bist_sched.sv",
   "rtl/lsu_top_arb.sv",
   "rtl/lsu_top_desc.sv",
   "rtl/lsu_top_intake.sv",
   "rtl/lsu_top_regs.sv",
   "rtl/lsu_top_regs_core.sv",
   "rtl/lsu_top_ret.sv",
   "rtl/lsu_top_sbuf.sv",
   "rtl/lsu_top_wbm.sv",
   "rtl/lsu_top.sv",
   "tb/lsu_fault_pkg.sv",
   "tb/macros/fakeram_256x128.sv",
   "tb/macros/fakeregfile_128x64.sv",
   "tb/macros/fakeregfile_64x64.sv",
   "tb/lsu_tb_pkg.sv",
   "tb/lsu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/load_convert.txt",
   "tests/cases/store_convert.txt",
   "tests/cases/address.txt"
  ],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=formats",
   "+test=gather",
   "+test=stores",
   "+test=races",
   "+test=stall",
   "+test=resets",
   "+test=regs",
   "+test=bist",
   "+test=bist_power"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/lsu_model.py",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lsu_part/config.mk",
  "sdc": [
   "flow/sdc/lsu_part.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}