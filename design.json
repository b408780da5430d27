{
  "top": "rru",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sram_64x256.v",
    "rtl/sram_128x64.v",
    "rtl/regfile_128x64.v",
    "rtl/reset_pipe.v",
    "rtl/tx_port.v",
    "rtl/spray.v",
    "rtl/egress_stamp.v",
    "rtl/plane_monitor.v",
    "rtl/reroute.v",
    "rtl/mgmt.v",
    "rtl/rx_capture.v",
    "rtl/increment.v",
    "rtl/reorder_ctrl.v",
    "rtl/slot_alloc.v",
    "rtl/drain_sched.v",
    "rtl/bank_xbar.v",
    "rtl/bank.v",
    "rtl/rx_port.v",
    "rtl/plane_hold.v",
    "rtl/gap_sweeper.v",
    "rtl/rru.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "die_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rru_tb",
    "files": ["tb/models/fakeram7_64x256.v", "tb/models/fakeram7_128x64.v", "tb/models/fakeregfile_128x64.v", "tb/rru_ref.sv", "tb/rru_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_dest",
      "+test=plane_fail",
      "+test=credit_timeout",
      "+test=mgmt",
      "+test=reset",
      "+test=rx_stall",
      "+test=single_flit",
      "+test=incast",
      "+test=window",
      "+test=all_planes",
      "+test=plane_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rru_ref.sv",
  "macros": ["fakeram7_64x256", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rru.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Claver et al., A New Hardware Efficient Link Scheduling Algorithm to Guarantee QoS on Clusters"]}
}
