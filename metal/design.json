{
 "top": "mdp_slice",
 "files": [
  "build/metal/src/rtl/mdp_bank_acc.v",
  "build/metal/src/rtl/mdp_bank_ctrl.v",
  "build/metal/src/rtl/mdp_clock_gate.v",
  "build/metal/src/rtl/mdp_column.v",
  "build/metal/src/rtl/mdp_config.v",
  "build/metal/src/rtl/mdp_element_select.v",
  "build/metal/src/rtl/mdp_issue.v",
  "build/metal/src/rtl/mdp_lane.v",
  "build/metal/src/rtl/mdp_port_regs.v",
  "build/metal/src/rtl/mdp_read_xbar.v",
  "build/metal/src/rtl/mdp_slice.v",
  "build/metal/src/rtl/mdp_sram.v",
  "build/metal/src/rtl/mdp_write_xbar.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  }
 ],
 "reset": {
  "port": "n_rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "mdp_slice_tb",
  "files": [
   "build/metal/src/model/mdp_model_pkg.sv",
   "build/metal/src/tb/mdp_slice_test_pkg.sv",
   "build/metal/src/tb/mdp_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 2,
  "plusargs": [
   "+test=workload",
   "+test=credits",
   "+test=pairing",
   "+test=forwarding",
   "+test=rows",
   "+test=config +register3_data=both",
   "+test=gates",
   "+test=reset",
   "+test=issue_control +register3_data=both",
   "+test=read_clear",
   "+test=random +seed=1",
   "+test=random +seed=2 +register3_data=both"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/metal/src/model/mdp_model_pkg.sv",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_groups_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
