package ral_pkg;

  // block length, a power of two from 16 to 64
  parameter int BLOCK_POINTS = 16;

  localparam int N = BLOCK_POINTS;
  localparam int LOG_N = $clog2(N);
  localparam int HOP = N / 2;
  localparam int HOP_POS_W = $clog2(HOP) + 1;

  // lanes and sample formats
  localparam int LANES = 8;
  localparam int SAMPLE_W = 16;
  localparam int FFT_W = 18;
  localparam int XSP_W = 24;
  localparam int ACC_W = 32;
  localparam int GAIN_W = 16;
  localparam int PHASE_W = 32;

  // elastic buffer: 65-bit entries of two samples and a marker bit
  localparam int ELASTIC_DEPTH = (N >= 64) ? 64 : 32;
  localparam int ELASTIC_PTR_W = $clog2(ELASTIC_DEPTH);

  // alignment buffer, in samples (two 256x64 SRAMs, two samples a word)
  localparam int ALIGN_SAMPLES = 1024;
  localparam int ALIGN_PTR_W = 10;

  // block cadence
  localparam int MIN_START_SPACING = 2 * N + 4;
  localparam int UPDATE_LAG = (N >= 32) ? 2 : 4;
  localparam int INVERSE_LAG = (N >= 32) ? 2 : 3;

  // transform latencies, first input of a block to its first output
  localparam int LANE_FFT_LATENCY = 2 * N + 4 * LOG_N - 6;
  localparam int TOP_FFT_LATENCY = N + 16;

  // frm_start at the lane port to the first spec_valid at the lane port,
  // 2N + 36 at N = 16
  localparam int LANE_Y_LATENCY = 2 * N + 4 * LOG_N + 20;

  // frm_start at the lane port to the first bin entering the ramp stage,
  // where the lane copies its shadow parameters
  localparam int LANE_RAMP_ENTRY = 2 + LANE_FFT_LATENCY;

  // lane spectra at the top's combiner input to R at its output
  localparam int TOP_COMBINE_DELAY = 4;

  // res_* at the lane port to xsp_* at the lane port, for the same bin
  localparam int LANE_XSP_DELAY = 8;

  // register defaults
  localparam int DESKEW_CYCLES_DEFAULT = 120;
  localparam int BULK_DELAY_DEFAULT = 64;

  // scan chains per level: lane 3 rclk and 5 core_clk, top 1 hclk and
  // 14 core_clk, at most 1,200 flops a chain
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 15;
  localparam int TOP_SCAN_PORTS = TOP_SCAN_CHAINS + LANES * LANE_SCAN_CHAINS;

endpackage
