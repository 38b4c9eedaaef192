{
  "top": "snook_tile",
  "files": [
    "build/eco/snook_tile/src/rtl/snook_pkg.sv",
    "build/eco/snook_tile/src/rtl/snook_clock_gate.sv",
    "build/eco/snook_tile/src/rtl/snook_sync.sv",
    "build/eco/snook_tile/src/rtl/snook_reset_seen.sv",
    "build/eco/snook_tile/src/rtl/snook_branch_base.sv",
    "build/eco/snook_tile/src/rtl/snook_branch_values.sv",
    "build/eco/snook_tile/src/rtl/snook_metric_min.sv",
    "build/eco/snook_tile/src/rtl/snook_acs.sv",
    "build/eco/snook_tile/src/rtl/snook_fwd_bmu.sv",
    "build/eco/snook_tile/src/rtl/snook_bwd_bmu.sv",
    "build/eco/snook_tile/src/rtl/snook_fwd_acs.sv",
    "build/eco/snook_tile/src/rtl/snook_bwd_acs.sv",
    "build/eco/snook_tile/src/rtl/snook_llr.sv",
    "build/eco/snook_tile/src/rtl/snook_regfile.sv",
    "build/eco/snook_tile/src/rtl/snook_window_ctrl.sv",
    "build/eco/snook_tile/src/rtl/snook_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "snook_tile_tb",
    "files": [
      "build/eco/snook_tile/src/tb/snook_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=full_rate",
      "+test=restart",
      "+test=reset",
      "+test=credit_edge",
      "+test=tap_sweep",
      "+test=burst",
      "+test=short_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/snook_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/snook_tile/config.mk",
    "sdc": [
      "constraints/snook_tile_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
