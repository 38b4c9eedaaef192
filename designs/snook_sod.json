{
  "top": "snook_sod",
  "files": [
    "rtl/snook_pkg.sv",
    "rtl/snook_clock_gate.sv",
    "rtl/snook_sync.sv",
    "rtl/snook_reset_seen.sv",
    "rtl/snook_branch_base.sv",
    "rtl/snook_branch_values.sv",
    "rtl/snook_metric_min.sv",
    "rtl/snook_acs.sv",
    "rtl/snook_fwd_bmu.sv",
    "rtl/snook_bwd_bmu.sv",
    "rtl/snook_fwd_acs.sv",
    "rtl/snook_bwd_acs.sv",
    "rtl/snook_llr.sv",
    "rtl/snook_regfile.sv",
    "rtl/snook_window_ctrl.sv",
    "rtl/snook_tile.sv",
    "rtl/snook_reset_ctrl.sv",
    "rtl/snook_dealer.sv",
    "rtl/snook_merge.sv",
    "rtl/snook_reg_port.sv",
    "rtl/snook_regs.sv",
    "rtl/snook_sod.sv"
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
      "tb/snook_sod_tb.sv"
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
