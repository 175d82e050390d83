{
  "top": "barrow_cp",
  "files": [
    "rtl/cp_clock_gate.sv",
    "rtl/cp_sync.sv",
    "rtl/cp_reset_sync.sv",
    "rtl/cp_ring.sv",
    "rtl/cp_fetch.sv",
    "rtl/cp_arg_ram.sv",
    "rtl/cp_argstore.sv",
    "rtl/cp_fence.sv",
    "rtl/cp_rr_arbiter.sv",
    "rtl/cp_lane_queue.sv",
    "rtl/cp_lane.sv",
    "rtl/cp_dispatch.sv",
    "rtl/cp_regport.sv",
    "rtl/cp_regs.sv",
    "rtl/cp_mbist.sv",
    "rtl/cp_tap.sv",
    "rtl/barrow_cp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "barrow_cp_tb",
    "files": [
      "tb/barrow_cp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=fence",
      "+test=control",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core,reg_core_reset",
      "+test=reset_reg",
      "+test=reset_tap,bist_update_edge",
      "+test=bist",
      "+test=bist_fault,bist_status_reset +ram_fault=2",
      "+test=regs,fetch_withdraw",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/barrow_cp_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/barrow_cp_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatches_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
