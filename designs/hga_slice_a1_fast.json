{
  "top": "hga_slice",
  "files": [
    "build/hga_slice_a1/src/rtl/hga_delay.sv",
    "build/hga_slice_a1/src/rtl/hga_clock_gate.sv",
    "build/hga_slice_a1/src/rtl/hga_slice_input.sv",
    "build/hga_slice_a1/src/rtl/hga_chroma_upsampler.sv",
    "build/hga_slice_a1/src/rtl/hga_color_matrix.sv",
    "build/hga_slice_a1/src/rtl/hga_lin_table.sv",
    "build/hga_slice_a1/src/rtl/hga_linearizer.sv",
    "build/hga_slice_a1/src/rtl/hga_containment.sv",
    "build/hga_slice_a1/src/rtl/hga_luminance.sv",
    "build/hga_slice_a1/src/rtl/hga_false_color.sv",
    "build/hga_slice_a1/src/rtl/hga_pixel_path.sv",
    "build/hga_slice_a1/src/rtl/hga_sram_128x64.sv",
    "build/hga_slice_a1/src/rtl/hga_update_engine.sv",
    "build/hga_slice_a1/src/rtl/hga_stats_prep.sv",
    "build/hga_slice_a1/src/rtl/hga_divider.sv",
    "build/hga_slice_a1/src/rtl/hga_frame_stats.sv",
    "build/hga_slice_a1/src/rtl/hga_frame_control.sv",
    "build/hga_slice_a1/src/rtl/hga_readout_engine.sv",
    "build/hga_slice_a1/src/rtl/hga_stats.sv",
    "build/hga_slice_a1/src/rtl/hga_slice_config.sv",
    "build/hga_slice_a1/src/rtl/hga_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hga_tb",
    "files": [
      "build/hga_slice_a1/src/rtl/hga_sync_2ff.sv",
      "build/hga_slice_a1/src/rtl/hga_reset_sync.sv",
      "build/hga_slice_a1/src/rtl/hga_reg_frontend.sv",
      "build/hga_slice_a1/src/rtl/hga_reg_responder.sv",
      "build/hga_slice_a1/src/rtl/hga_cfg_broadcast.sv",
      "build/hga_slice_a1/src/rtl/hga_readout_arbiter.sv",
      "build/hga_slice_a1/src/rtl/hga_metadata.sv",
      "build/hga_slice_a1/src/rtl/hga_pixel_io.sv",
      "build/hga_slice_a1/src/rtl/hga_top.sv",
      "build/hga_slice_a1/src/tb/hga_tb_pkg.sv",
      "build/hga_slice_a1/src/tb/hga_scoreboard.sv",
      "build/hga_slice_a1/src/tb/hga_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/hga_slice_a1/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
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
  "model": "build/hga_slice_a1/src/model/hga_slice_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/hga_slice_fast.func.sdc"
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
