{
  "top": "xlu_top",
  "files": [
    "rtl/xlu_pkg.sv",
    "rtl/xlu_clock_gate.sv",
    "rtl/xlu_sync.sv",
    "rtl/xlu_reset_sync.sv",
    "rtl/xlu_combiner.sv",
    "rtl/xlu_stage_bank.sv",
    "rtl/xlu_regfile.sv",
    "rtl/xlu_scan_slice.sv",
    "rtl/xlu_network_slice.sv",
    "rtl/xlu_tile_control.sv",
    "rtl/xlu_tile.sv",
    "rtl/xlu_op_pkg.sv",
    "rtl/xlu_op_decode.sv",
    "rtl/xlu_op_queue.sv",
    "rtl/xlu_select_expand.sv",
    "rtl/xlu_result_track.sv",
    "rtl/xlu_reduce_return.sv",
    "rtl/xlu_status.sv",
    "rtl/xlu_config_core.sv",
    "rtl/xlu_config_apb.sv",
    "rtl/xlu_apb_regs.sv",
    "rtl/xlu_column_ctl.sv",
    "rtl/xlu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xlu_tb",
    "files": [
      "tb/xlu_tb_ref_pkg.sv",
      "tb/xlu_tb_stimulus_pkg.sv",
      "tb/xlu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=permute",
      "+test=scan",
      "+test=errors",
      "+test=ordering",
      "+test=apb",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xlu_model.py",
  "macros": [
    "xlu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xlu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
