{
  "top": "ckd_top",
  "files": [
    "rtl/ckd_align.v",
    "rtl/ckd_apb_bridge.v",
    "rtl/ckd_apb_regs.v",
    "rtl/ckd_classifier.v",
    "rtl/ckd_clock_gate.v",
    "rtl/ckd_clock_mux.v",
    "rtl/ckd_decoder.v",
    "rtl/ckd_encoder.v",
    "rtl/ckd_error_log.v",
    "rtl/ckd_event_select.v",
    "rtl/ckd_histogram_bank.v",
    "rtl/ckd_lane.v",
    "rtl/ckd_read_return.v",
    "rtl/ckd_rebuild_queue.v",
    "rtl/ckd_reset_sync.v",
    "rtl/ckd_scrub_sequencer.v",
    "rtl/ckd_sram_256x32.v",
    "rtl/ckd_sram_512x32.v",
    "rtl/ckd_sync.v",
    "rtl/ckd_top.v",
    "rtl/ckd_write_path.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd0_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd1_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd2_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd3_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd4_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd5_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd6_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd7_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd8_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "phy_rd9_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "apb_pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ckd_tb",
    "files": [
      "model/ckd_model_pkg.sv",
      "tb/ckd_tb.sv"
    ],
    "inc": [
      "rtl",
      "model",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=erasures",
      "+test=probe",
      "+test=histogram",
      "+test=log",
      "+test=scrub",
      "+test=backpressure",
      "+test=lanes",
      "+test=apb",
      "+test=reset_core",
      "+test=resets",
      "+test=rejoin"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ckd_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ckd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}