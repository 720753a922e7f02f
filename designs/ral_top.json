{
  "top": "ral_top",
  "files": [
    "rtl/ral_pkg.sv",
    "rtl/ral_sync.sv",
    "rtl/ral_reset_sync.sv",
    "rtl/ral_clock_gate.sv",
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeram7_64x256.sv",
    "rtl/ral_sram_256x64.sv",
    "rtl/ral_sram_64x256.sv",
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
    "rtl/ral_lane.sv",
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
    "rtl/ral_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "rclk0",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rclk1",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rclk2",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rclk3",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rclk4",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rclk5",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rclk6",
      "period_ns": 7.999,
      "target_ns": 7.999
    },
    {
      "port": "rclk7",
      "period_ns": 7.999,
      "target_ns": 7.999
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst4_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst5_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst6_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst7_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ral_tb",
    "files": [
      "tb/ral_tb_clock.sv",
      "tb/ral_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 11,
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
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "ral_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ral_top/config.mk",
    "sdc": [
      "flow/sdc/ral_top.func.sdc"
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
