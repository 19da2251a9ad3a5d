{
  "top": "lrm_slice",
  "files": [
    "rtl/common/lrm_pkg.sv",
    "rtl/common/lrm_clock_gate.sv",
    "rtl/common/lrm_sram_index.sv",
    "rtl/slice/lrm_bank.sv",
    "rtl/slice/lrm_beat_history.sv",
    "rtl/slice/lrm_crossbar.sv",
    "rtl/slice/lrm_event_count.sv",
    "rtl/slice/lrm_fp_lane.sv",
    "rtl/slice/lrm_hit_select.sv",
    "rtl/slice/lrm_slice.sv",
    "rtl/slice/lrm_slice_csr.sv",
    "rtl/slice/lrm_slice_master.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lrm_slice_tb",
    "files": [
      "tb/slice/lrm_slice_model.sv",
      "tb/slice/lrm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=lanes +seed=1",
      "+test=inserts +seed=2",
      "+test=pending +seed=3",
      "+test=conflicts +seed=4",
      "+test=registers +seed=5",
      "+test=reset +seed=6",
      "+test=random +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=workload +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/slice/lrm_slice_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_1500.sdc",
      "constraints/lrm_slice_func.sdc"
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
