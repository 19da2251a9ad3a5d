{
  "top": "lrm_top",
  "files": [
    "build/eco/src/rtl/common/lrm_pkg.sv",
    "build/eco/src/rtl/common/lrm_clock_gate.sv",
    "build/eco/src/rtl/common/lrm_reset_sync.sv",
    "build/eco/src/rtl/common/lrm_sram_cache.sv",
    "build/eco/src/rtl/common/lrm_sram_delay.sv",
    "build/eco/src/rtl/common/lrm_sram_index.sv",
    "build/eco/src/rtl/common/lrm_sync.sv",
    "build/eco/src/rtl/slice/lrm_bank.sv",
    "build/eco/src/rtl/slice/lrm_beat_history.sv",
    "build/eco/src/rtl/slice/lrm_crossbar.sv",
    "build/eco/src/rtl/slice/lrm_event_count.sv",
    "build/eco/src/rtl/slice/lrm_fp_lane.sv",
    "build/eco/src/rtl/slice/lrm_hit_select.sv",
    "build/eco/src/rtl/slice/lrm_slice.sv",
    "build/eco/src/rtl/slice/lrm_slice_csr.sv",
    "build/eco/src/rtl/slice/lrm_slice_master.sv",
    "build/eco/src/rtl/top/lrm_candidate.sv",
    "build/eco/src/rtl/top/lrm_exchange.sv",
    "build/eco/src/rtl/top/lrm_ingress.sv",
    "build/eco/src/rtl/top/lrm_insert_gen.sv",
    "build/eco/src/rtl/top/lrm_record.sv",
    "build/eco/src/rtl/top/lrm_record_fifo.sv",
    "build/eco/src/rtl/top/lrm_regs.sv",
    "build/eco/src/rtl/top/lrm_top.sv",
    "build/eco/src/rtl/top/lrm_verify.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "+test=workload +seed=1 +revision=eco",
      "+test=repeats +seed=2 +revision=eco",
      "+test=conflicts +seed=3 +revision=eco",
      "+test=gaps +seed=4 +revision=eco",
      "+test=idle +seed=5 +revision=eco",
      "+test=regs +seed=6 +revision=eco",
      "+test=core_reset +seed=7 +revision=eco",
      "+test=reg_reset +seed=8 +revision=eco",
      "+test=arbitration +seed=9 +revision=eco",
      "+test=collision +seed=10 +revision=eco",
      "+test=aligned +seed=11 +revision=eco",
      "+test=restart +seed=12 +revision=eco"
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
      "constraints/lrm_top_func.sdc"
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
