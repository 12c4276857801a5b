{
  "top": "beluga_cfr",
  "files": [
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_sram_256x32.sv",
    "rtl/cfr_sram_256x48.sv",
    "rtl/cfr_sram_64x64.sv",
    "rtl/cfr_magnitude_limit.sv",
    "rtl/cfr_sine_table.sv",
    "rtl/cfr_nco.sv",
    "rtl/cfr_mixer.sv",
    "rtl/cfr_decimator.sv",
    "rtl/cfr_scrambler.sv",
    "rtl/cfr_interpolator.sv",
    "rtl/cfr_lane.sv",
    "rtl/cfr_chip_buffer.sv",
    "rtl/cfr_fht_engine.sv",
    "rtl/cfr_code_limiter.sv",
    "rtl/cfr_coeff_buffer.sv",
    "rtl/cfr_clip.sv",
    "rtl/cfr_combine.sv",
    "rtl/cfr_delay_line.sv",
    "rtl/cfr_stage_sequencer.sv",
    "rtl/cfr_stage.sv",
    "rtl/cfr_config.sv",
    "rtl/cfr_ahb_slave.sv",
    "rtl/beluga_cfr.sv"
  ],
  "inc": [],
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "clocks": [
    {
      "port": "sample_clk",
      "period_ns": 6.9444,
      "target_ns": 6.9444
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "beluga_cfr_tb",
    "files": [
      "tb/beluga_cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=registers",
      "+test=reset_sample",
      "+test=reset_hclk",
      "+test=frames",
      "+test=clock_stop",
      "+test=strobes",
      "+test=realign",
      "+test=late_strobe",
      "+test=short_frames",
      "+test=clip_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/beluga_model.py",
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/beluga_cfr_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
