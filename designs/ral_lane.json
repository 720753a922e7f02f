{
  "top": "ral_lane",
  "files": [
    "rtl/ral_pkg.sv",
    "rtl/ral_sync.sv",
    "rtl/ral_reset_sync.sv",
    "rtl/ral_clock_gate.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle_half.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_pipeline.sv",
    "rtl/lane_blocklock.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_elastic.sv",
    "rtl/lane_framer.sv",
    "rtl/lane_fft.sv",
    "rtl/lane_cordic.sv",
    "rtl/lane_ramp.sv",
    "rtl/lane_correlator.sv",
    "rtl/ral_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rclk",
      "period_ns": 7.999,
      "target_ns": 7.999
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ral_tb",
    "files": [
      "rtl/macros/fakeram_256x64.sv",
      "rtl/macros/fakeram7_64x256.sv",
      "rtl/ral_sram_256x64.sv",
      "rtl/ral_sram_64x256.sv",
      "rtl/top_main_in.sv",
      "rtl/top_align_buf.sv",
      "rtl/top_fft.sv",
      "rtl/top_bit_reverse.sv",
      "rtl/top_combiner.sv",
      "rtl/top_resid_out.sv",
      "rtl/top_datapath.sv",
      "rtl/top_accum.sv",
      "rtl/top_track.sv",
      "rtl/top_regs.sv",
      "rtl/top_ahb.sv",
      "rtl/top_deskew.sv",
      "rtl/top_dfe_pipe.sv",
      "rtl/ral_top.sv",
      "tb/ral_tb_clock.sv",
      "tb/ral_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 11,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=deskew_phase",
      "+test=join_stagger",
      "+test=lane_reset",
      "+test=ahb_reset",
      "+test=core_reset",
      "+test=main_gaps",
      "+test=skew_ppm",
      "+test=reset_min",
      "+test=no_lanes",
      "+test=zero_gain",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ral_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ral_lane/config.mk",
    "sdc": [
      "flow/sdc/ral_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
