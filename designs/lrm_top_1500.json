{
  "top": "lrm_top",
  "files": [
    "build/grade_1500/src/rtl/common/lrm_pkg.sv",
    "build/grade_1500/src/rtl/common/lrm_clock_gate.sv",
    "build/grade_1500/src/rtl/common/lrm_reset_sync.sv",
    "build/grade_1500/src/rtl/common/lrm_sram_cache.sv",
    "build/grade_1500/src/rtl/common/lrm_sram_delay.sv",
    "build/grade_1500/src/rtl/common/lrm_sram_index.sv",
    "build/grade_1500/src/rtl/common/lrm_sync.sv",
    "build/grade_1500/src/rtl/slice/lrm_bank.sv",
    "build/grade_1500/src/rtl/slice/lrm_beat_history.sv",
    "build/grade_1500/src/rtl/slice/lrm_crossbar.sv",
    "build/grade_1500/src/rtl/slice/lrm_event_count.sv",
    "build/grade_1500/src/rtl/slice/lrm_fp_lane.sv",
    "build/grade_1500/src/rtl/slice/lrm_hit_select.sv",
    "build/grade_1500/src/rtl/slice/lrm_slice.sv",
    "build/grade_1500/src/rtl/slice/lrm_slice_csr.sv",
    "build/grade_1500/src/rtl/slice/lrm_slice_master.sv",
    "build/grade_1500/src/rtl/top/lrm_candidate.sv",
    "build/grade_1500/src/rtl/top/lrm_exchange.sv",
    "build/grade_1500/src/rtl/top/lrm_ingress.sv",
    "build/grade_1500/src/rtl/top/lrm_insert_gen.sv",
    "build/grade_1500/src/rtl/top/lrm_record.sv",
    "build/grade_1500/src/rtl/top/lrm_record_fifo.sv",
    "build/grade_1500/src/rtl/top/lrm_regs.sv",
    "build/grade_1500/src/rtl/top/lrm_top.sv",
    "build/grade_1500/src/rtl/top/lrm_verify.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lrm_tb",
    "files": [
      "tb/lrm_model.sv",
      "tb/lrm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=repeats +seed=2",
      "+test=conflicts +seed=3",
      "+test=gaps +seed=4",
      "+test=idle +seed=5",
      "+test=regs +seed=6",
      "+test=core_reset +seed=7",
      "+test=reg_reset +seed=8",
      "+test=arbitration +seed=9",
      "+test=collision +seed=10",
      "+test=aligned +seed=11",
      "+test=restart +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lrm_model.sv",
  "macros": [
    "lrm_slice",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_1500.sdc",
      "constraints/lrm_top_func.sdc",
      "constraints/grade_1500_lrm_top_func.sdc"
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
