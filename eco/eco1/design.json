{
  "top": "ibc_top",
  "files": [
    "build/eco1/src/rtl/ibc_pkg.sv",
    "build/eco1/src/rtl/ibc_clock_gate.sv",
    "build/eco1/src/rtl/ibc_sram.sv",
    "build/eco1/src/rtl/ibc_bist_collar.sv",
    "build/eco1/src/rtl/ibc_window.sv",
    "build/eco1/src/rtl/ibc_row_align.sv",
    "build/eco1/src/rtl/ibc_template.sv",
    "build/eco1/src/rtl/ibc_sad_column.sv",
    "build/eco1/src/rtl/ibc_search_ctrl.sv",
    "build/eco1/src/rtl/ibc_slice.sv",
    "build/eco1/src/rtl/ibc_ready_select.sv",
    "build/eco1/src/rtl/ibc_passthru.sv",
    "build/eco1/src/rtl/ibc_rec_bcast.sv",
    "build/eco1/src/rtl/ibc_cmd_decode.sv",
    "build/eco1/src/rtl/ibc_bv_pred.sv",
    "build/eco1/src/rtl/ibc_job_ctrl.sv",
    "build/eco1/src/rtl/ibc_best_select.sv",
    "build/eco1/src/rtl/ibc_pred_return.sv",
    "build/eco1/src/rtl/ibc_bist_ctrl.sv",
    "build/eco1/src/rtl/ibc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ibc_tb",
    "files": [
      "build/eco1/src/model/ibc_model.sv",
      "build/eco1/src/tb/ibc_traffic.sv",
      "build/eco1/src/tb/ibc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist_fail",
      "+test=stalls",
      "+test=reset",
      "+test=regs",
      "+test=edges",
      "+test=barrier",
      "+test=bvpred",
      "+test=testmode",
      "+test=stalls +seed=2",
      "+test=reset +seed=3",
      "+test=map"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/ibc_model.sv",
  "macros": [
    "fakeram_256x128",
    "ibc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ibc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block16_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
