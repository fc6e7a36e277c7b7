{
  "top": "ibc_top",
  "files": [
    "rtl/ibc_pkg.sv",
    "rtl/ibc_clock_gate.sv",
    "rtl/ibc_sram.sv",
    "rtl/ibc_bist_collar.sv",
    "rtl/ibc_window.sv",
    "rtl/ibc_row_align.sv",
    "rtl/ibc_template.sv",
    "rtl/ibc_sad_column.sv",
    "rtl/ibc_search_ctrl.sv",
    "rtl/ibc_slice.sv",
    "rtl/ibc_ready_select.sv",
    "rtl/ibc_passthru.sv",
    "rtl/ibc_rec_bcast.sv",
    "rtl/ibc_cmd_decode.sv",
    "rtl/ibc_bv_pred.sv",
    "rtl/ibc_job_ctrl.sv",
    "rtl/ibc_best_select.sv",
    "rtl/ibc_pred_return.sv",
    "rtl/ibc_bist_ctrl.sv",
    "rtl/ibc_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ibc_tb",
    "files": ["model/ibc_model.sv", "tb/ibc_traffic.sv", "tb/ibc_tb.sv"],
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
  "model": "model/ibc_model.sv",
  "macros": ["fakeram_256x128", "ibc_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/ibc_top.sdc"]},
  "goal": {"figure": "bench_block16_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
