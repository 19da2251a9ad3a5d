{
  "top": "lrm_slice",
  "files": [
    "build/eco/src/rtl/common/lrm_pkg.sv",
    "build/eco/src/rtl/common/lrm_clock_gate.sv",
    "build/eco/src/rtl/common/lrm_sram_index.sv",
    "build/eco/src/rtl/slice/lrm_bank.sv",
    "build/eco/src/rtl/slice/lrm_beat_history.sv",
    "build/eco/src/rtl/slice/lrm_crossbar.sv",
    "build/eco/src/rtl/slice/lrm_event_count.sv",
    "build/eco/src/rtl/slice/lrm_fp_lane.sv",
    "build/eco/src/rtl/slice/lrm_hit_select.sv",
    "build/eco/src/rtl/slice/lrm_slice.sv",
    "build/eco/src/rtl/slice/lrm_slice_csr.sv",
    "build/eco/src/rtl/slice/lrm_slice_master.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "+test=lanes +seed=1 +revision=eco",
      "+test=inserts +seed=2 +revision=eco",
      "+test=pending +seed=3 +revision=eco",
      "+test=conflicts +seed=4 +revision=eco",
      "+test=registers +seed=5 +revision=eco",
      "+test=reset +seed=6 +revision=eco",
      "+test=random +seed=7 +revision=eco",
      "+test=random +seed=8 +revision=eco",
      "+test=random +seed=9 +revision=eco",
      "+test=random +seed=10 +revision=eco",
      "+test=workload +seed=11 +revision=eco"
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
