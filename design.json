{
  "top": "carnelian_mot",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_low.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_32x46.sv",
    "rtl/kalman_mac.sv",
    "rtl/kalman_divider.sv",
    "rtl/kalman.sv",
    "rtl/gate_quadratic.sv",
    "rtl/gate_lane.sv",
    "rtl/cost_packer.sv",
    "rtl/solver_lane.sv",
    "rtl/solver_min_tree.sv",
    "rtl/solver_select.sv",
    "rtl/solver.sv",
    "rtl/det_ingress.sv",
    "rtl/frame_ctrl.sv",
    "rtl/track_mgr.sv",
    "rtl/trk_egress.sv",
    "rtl/ahb_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/status_sync.sv",
    "rtl/carnelian_mot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "carnelian_mot_tb",
    "files": [
      "tb/port_monitor.sv",
      "tb/carnelian_mot_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=backtoback +file=random",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases",
      "+test=reset_core",
      "+test=reset_core +file=cfg_in_frame",
      "+test=reset_fab",
      "+test=cfg_sweep",
      "+test=edges",
      "+test=link +fab_period_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/carnelian_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}