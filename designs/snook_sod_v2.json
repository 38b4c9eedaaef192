{
  "top": "snook_sod",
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
    "build/eco/snook_tile/src/rtl/snook_tile.sv",
    "build/eco/snook_tile/src/rtl/snook_reset_ctrl.sv",
    "build/eco/snook_tile/src/rtl/snook_dealer.sv",
    "build/eco/snook_tile/src/rtl/snook_merge.sv",
    "build/eco/snook_tile/src/rtl/snook_reg_port.sv",
    "build/eco/snook_tile/src/rtl/snook_regs.sv",
    "build/eco/snook_tile/src/rtl/snook_sod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snook_sod_tb",
    "files": [
      "build/eco/snook_tile/src/tb/snook_sod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs_at_rate",
      "+test=stalls",
      "+test=framing",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_resets",
      "+test=transfer_cfg_reset",
      "+test=transfer_core_reset",
      "+test=crossing_core_reset",
      "+test=reg_protocol",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/snook_model.py",
  "macros": [
    "snook_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snook_sod/config.mk",
    "sdc": [
      "constraints/snook_sod_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
