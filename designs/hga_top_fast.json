{
  "top": "hga_top",
  "files": [
    "rtl/hga_delay.sv",
    "rtl/hga_clock_gate.sv",
    "rtl/hga_slice_input.sv",
    "rtl/hga_chroma_upsampler.sv",
    "rtl/hga_color_matrix.sv",
    "rtl/hga_lin_table.sv",
    "rtl/hga_linearizer.sv",
    "rtl/hga_containment.sv",
    "rtl/hga_luminance.sv",
    "rtl/hga_false_color.sv",
    "rtl/hga_pixel_path.sv",
    "rtl/hga_sram_128x64.sv",
    "rtl/hga_update_engine.sv",
    "rtl/hga_stats_prep.sv",
    "rtl/hga_divider.sv",
    "rtl/hga_frame_stats.sv",
    "rtl/hga_frame_control.sv",
    "rtl/hga_readout_engine.sv",
    "rtl/hga_stats.sv",
    "rtl/hga_slice_config.sv",
    "rtl/hga_slice.sv",
    "rtl/hga_sync_2ff.sv",
    "rtl/hga_reset_sync.sv",
    "rtl/hga_reg_frontend.sv",
    "rtl/hga_reg_responder.sv",
    "rtl/hga_cfg_broadcast.sv",
    "rtl/hga_readout_arbiter.sv",
    "rtl/hga_metadata.sv",
    "rtl/hga_pixel_io.sv",
    "rtl/hga_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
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
    "top": "hga_tb",
    "files": [
      "tb/hga_tb_pkg.sv",
      "tb/hga_scoreboard.sv",
      "tb/hga_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=hazards",
      "+test=bars",
      "+test=readout",
      "+test=config",
      "+test=resets",
      "+test=minreset",
      "+test=saturation",
      "+test=hlg",
      "+test=regmap",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hga_top_model.py",
  "macros": [
    "fakeregfile_128x64",
    "hga_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hga_top_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flat_field_gpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
