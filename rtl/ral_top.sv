module ral_top
  import ral_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hrst_n,

  // SerDes lanes, south
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         rclk2,
  input  logic         rclk3,
  input  logic         rclk4,
  input  logic         rclk5,
  input  logic         rclk6,
  input  logic         rclk7,
  input  logic         rrst0_n,
  input  logic         rrst1_n,
  input  logic         rrst2_n,
  input  logic         rrst3_n,
  input  logic         rrst4_n,
  input  logic         rrst5_n,
  input  logic         rrst6_n,
  input  logic         rrst7_n,
  input  logic [65:0]  lane0_data,
  input  logic [65:0]  lane1_data,
  input  logic [65:0]  lane2_data,
  input  logic [65:0]  lane3_data,
  input  logic [65:0]  lane4_data,
  input  logic [65:0]  lane5_data,
  input  logic [65:0]  lane6_data,
  input  logic [65:0]  lane7_data,
  input  logic         lane0_valid,
  input  logic         lane1_valid,
  input  logic         lane2_valid,
  input  logic         lane3_valid,
  input  logic         lane4_valid,
  input  logic         lane5_valid,
  input  logic         lane6_valid,
  input  logic         lane7_valid,

  // main stream in, west
  input  logic [31:0]  main_tdata,
  input  logic         main_tvalid,
  output logic         main_tready,

  // residual out, east
  output logic [31:0]  resid_tdata,
  output logic         resid_tvalid,
  input  logic         resid_tready,

  // DFE pass-through, west to east
  input  logic [255:0] dfe_in,
  output logic [255:0] dfe_out,

  // AHB-Lite, north
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hsel,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

  // resets
  logic             core_rst;
  logic             hrst;
  logic [LANES-1:0] lane_core_rst;

  ral_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  // Core reset distribution
  // The synchronizer output gates the stream ports only, so that they close
  // at once. Every unit takes its own registered copy one cycle later, which
  // keeps the synchronizer's net small. The copies are kept apart in
  // synthesis, because merged they would rebuild the one large tree.
  logic band_rst;
  logic deskew_rst;
  logic accum_rst;
  logic track_rst;
  logic regs_rst;

  (* keep *)
  always_ff @(posedge core_clk) begin
    band_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    deskew_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    accum_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    track_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    regs_rst <= core_rst;
  end

  ral_reset_sync u_hclk_reset_sync (
    .clk       (hclk),
    .rst_n     (hrst_n),
    .test_mode (test_mode),
    .rst       (hrst)
  );

  // top side of the lane buses
  logic                       blk_start;
  logic                       blk_lane_timing;
  logic                       capture_w0;
  logic [LANES-1:0]           frm_release;
  logic [LANES-1:0]           frm_join;
  logic [LANES-1:0]           frm_drop;
  logic [HOP_POS_W-1:0]       frm_hop_pos;
  logic [LANES-1:0]           ramp_wr;
  logic [LANES*2-1:0]         ramp_sel;
  logic [LANES*32-1:0]        ramp_data;
  logic                       r_valid;
  logic [FFT_W-1:0]           r_re;
  logic [FFT_W-1:0]           r_im;
  logic [LANES*FFT_W-1:0]     y_re;
  logic [LANES*FFT_W-1:0]     y_im;
  logic [LANES*FFT_W-1:0]     y_re_n;
  logic [LANES*FFT_W-1:0]     y_im_n;
  logic [LANES*XSP_W-1:0]     xsp_p;
  logic [LANES*XSP_W-1:0]     xsp_im_next;
  logic [LANES-1:0]           sts_marker;
  logic [LANES*HOP_POS_W-1:0] sts_hop_pos;
  logic [LANES-1:0]           sts_ready;
  logic [LANES-1:0]           sts_member;
  logic [LANES-1:0]           sts_locked;
  logic [LANES-1:0]           sts_overflow;

  // lane side of the band registers
  logic [LANES-1:0]           lane_frm_start;
  logic [LANES-1:0]           lane_ramp_wr;
  logic [1:0]                 lane_ramp_sel [LANES];
  logic [31:0]                lane_ramp_data [LANES];
  logic [31:0]                lane_ramp_data_n [LANES];
  logic [LANES-1:0]           lane_res_valid;
  logic [FFT_W-1:0]           lane_res_re [LANES];
  logic [FFT_W-1:0]           lane_res_im [LANES];
  logic [FFT_W-1:0]           lane_res_re_n [LANES];
  logic [FFT_W-1:0]           lane_res_im_n [LANES];
  logic [LANES-1:0]           lane_spec_valid;
  logic [FFT_W-1:0]           lane_spec_re [LANES];
  logic [FFT_W-1:0]           lane_spec_im [LANES];
  logic [LANES-1:0]           lane_xsp_valid;
  logic [XSP_W-1:0]           lane_xsp_re [LANES];
  logic [XSP_W-1:0]           lane_xsp_im [LANES];
  logic [LANES-1:0]           lane_ready;
  logic [LANES-1:0]           lane_member;
  logic [LANES-1:0]           lane_locked;
  logic [LANES-1:0]           lane_overflow;

  // band registers, one set above each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      lane_core_rst[lane] <= band_rst;
    end
  end

  always_ff @(posedge core_clk) begin
    if (band_rst) begin
      lane_frm_start <= '0;
      lane_ramp_wr <= '0;
      lane_res_valid <= '0;
      sts_ready <= '0;
      sts_member <= '0;
      sts_locked <= '0;
      sts_overflow <= '0;
    end else begin
      lane_frm_start <= {LANES{blk_start}};
      lane_ramp_wr <= ramp_wr;
      lane_res_valid <= {LANES{r_valid}};
      sts_ready <= lane_ready;
      sts_member <= lane_member;
      sts_locked <= lane_locked;
      sts_overflow <= lane_overflow;
    end
  end

  // The wide copies hold their data inverted and the lane pins take the
  // inverse again, because the kit's flop has only an inverted output and a
  // plain copy would need an inverter a bit on each side. A lane spectrum
  // bin without spec_valid is taken as zero here, so the combiner's sum
  // tree needs no select.
  //
  // A lane's correlation leaves here as one 24-bit word a lane, the real
  // part and in the next cycle the imaginary part, which halves the wires to
  // the accumulator. The lane holds xsp_re and xsp_im at zero without
  // xsp_valid and sends a bin every other cycle, so xsp_valid is not needed,
  // and the two parts are joined by an XOR, which works as an OR here and
  // takes the held part from the flop's inverted output without an inverter.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_ramp_sel[i] <= ramp_sel[i*2 +: 2];
      lane_ramp_data_n[i] <= ~ramp_data[i*32 +: 32];
      lane_res_re_n[i] <= ~r_re;
      lane_res_im_n[i] <= ~r_im;
      y_re_n[i*FFT_W +: FFT_W] <= ~(lane_spec_valid[i] ? lane_spec_re[i] : '0);
      y_im_n[i*FFT_W +: FFT_W] <= ~(lane_spec_valid[i] ? lane_spec_im[i] : '0);
      xsp_im_next[i*XSP_W +: XSP_W] <= lane_xsp_im[i];
      xsp_p[i*XSP_W +: XSP_W] <= lane_xsp_re[i] ^ xsp_im_next[i*XSP_W +: XSP_W];
    end
  end

  assign y_re = ~y_re_n;
  assign y_im = ~y_im_n;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_ramp_data[i] = ~lane_ramp_data_n[i];
      lane_res_re[i] = ~lane_res_re_n[i];
      lane_res_im[i] = ~lane_res_im_n[i];
    end
  end

  // lanes, u_lane0 in the west
  ral_lane u_lane0 (
    .rclk         (rclk0),
    .rrst_n       (rrst0_n),
    .rx_data      (lane0_data),
    .rx_valid     (lane0_valid),
    .core_clk     (core_clk),
    .core_rst     (lane_core_rst[0]),
    .frm_start    (lane_frm_start[0]),
    .frm_release  (frm_release[0]),
    .frm_join     (frm_join[0]),
    .frm_drop     (frm_drop[0]),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (lane_ramp_wr[0]),
    .ramp_sel     (lane_ramp_sel[0]),
    .ramp_data    (lane_ramp_data[0]),
    .res_valid    (lane_res_valid[0]),
    .res_re       (lane_res_re[0]),
    .res_im       (lane_res_im[0]),
    .spec_valid   (lane_spec_valid[0]),
    .spec_re      (lane_spec_re[0]),
    .spec_im      (lane_spec_im[0]),
    .xsp_valid    (lane_xsp_valid[0]),
    .xsp_re       (lane_xsp_re[0]),
    .xsp_im       (lane_xsp_im[0]),
    .sts_marker   (sts_marker[0]),
    .sts_ready    (lane_ready[0]),
    .sts_member   (lane_member[0]),
    .sts_locked   (lane_locked[0]),
    .sts_overflow (lane_overflow[0]),
    .sts_hop_pos  (sts_hop_pos[0*HOP_POS_W +: HOP_POS_W]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ral_lane u_lane1 (
    .rclk         (rclk1),
    .rrst_n       (rrst1_n),
    .rx_data      (lane1_data),
    .rx_valid     (lane1_valid),
    .core_clk     (core_clk),
    .core_rst     (lane_core_rst[1]),
    .frm_start    (lane_frm_start[1]),
    .frm_release  (frm_release[1]),
    .frm_join     (frm_join[1]),
    .frm_drop     (frm_drop[1]),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (lane_ramp_wr[1]),
    .ramp_sel     (lane_ramp_sel[1]),
    .ramp_data    (lane_ramp_data[1]),
    .res_valid    (lane_res_valid[1]),
    .res_re       (lane_res_re[1]),
    .res_im       (lane_res_im[1]),
    .spec_valid   (lane_spec_valid[1]),
    .spec_re      (lane_spec_re[1]),
    .spec_im      (lane_spec_im[1]),
    .xsp_valid    (lane_xsp_valid[1]),
    .xsp_re       (lane_xsp_re[1]),
    .xsp_im       (lane_xsp_im[1]),
    .sts_marker   (sts_marker[1]),
    .sts_ready    (lane_ready[1]),
    .sts_member   (lane_member[1]),
    .sts_locked   (lane_locked[1]),
    .sts_overflow (lane_overflow[1]),
    .sts_hop_pos  (sts_hop_pos[1*HOP_POS_W +: HOP_POS_W]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ral_lane u_lane2 (
    .rclk         (rclk2),
    .rrst_n       (rrst2_n),
    .rx_data      (lane2_data),
    .rx_valid     (lane2_valid),
    .core_clk     (core_clk),
    .core_rst     (lane_core_rst[2]),
    .frm_start    (lane_frm_start[2]),
    .frm_release  (frm_release[2]),
    .frm_join     (frm_join[2]),
    .frm_drop     (frm_drop[2]),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (lane_ramp_wr[2]),
    .ramp_sel     (lane_ramp_sel[2]),
    .ramp_data    (lane_ramp_data[2]),
    .res_valid    (lane_res_valid[2]),
    .res_re       (lane_res_re[2]),
    .res_im       (lane_res_im[2]),
    .spec_valid   (lane_spec_valid[2]),
    .spec_re      (lane_spec_re[2]),
    .spec_im      (lane_spec_im[2]),
    .xsp_valid    (lane_xsp_valid[2]),
    .xsp_re       (lane_xsp_re[2]),
    .xsp_im       (lane_xsp_im[2]),
    .sts_marker   (sts_marker[2]),
    .sts_ready    (lane_ready[2]),
    .sts_member   (lane_member[2]),
    .sts_locked   (lane_locked[2]),
    .sts_overflow (lane_overflow[2]),
    .sts_hop_pos  (sts_hop_pos[2*HOP_POS_W +: HOP_POS_W]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ral_lane u_lane3 (
    .rclk         (rclk3),
    .rrst_n       (rrst3_n),
    .rx_data      (lane3_data),
    .rx_valid     (lane3_valid),
    .core_clk     (core_clk),
    .core_rst     (lane_core_rst[3]),
    .frm_start    (lane_frm_start[3]),
    .frm_release  (frm_release[3]),
    .frm_join     (frm_join[3]),
    .frm_drop     (frm_drop[3]),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (lane_ramp_wr[3]),
    .ramp_sel     (lane_ramp_sel[3]),
    .ramp_data    (lane_ramp_data[3]),
    .res_valid    (lane_res_valid[3]),
    .res_re       (lane_res_re[3]),
    .res_im       (lane_res_im[3]),
    .spec_valid   (lane_spec_valid[3]),
    .spec_re      (lane_spec_re[3]),
    .spec_im      (lane_spec_im[3]),
    .xsp_valid    (lane_xsp_valid[3]),
    .xsp_re       (lane_xsp_re[3]),
    .xsp_im       (lane_xsp_im[3]),
    .sts_marker   (sts_marker[3]),
    .sts_ready    (lane_ready[3]),
    .sts_member   (lane_member[3]),
    .sts_locked   (lane_locked[3]),
    .sts_overflow (lane_overflow[3]),
    .sts_hop_pos  (sts_hop_pos[3*HOP_POS_W +: HOP_POS_W]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ral_lane u_lane4 (
    .rclk         (rclk4),
    .rrst_n       (rrst4_n),
    .rx_data      (lane4_data),
    .rx_valid     (lane4_valid),
    .core_clk     (core_clk),
    .core_rst     (lane_core_rst[4]),
    .frm_start    (lane_frm_start[4]),
    .frm_release  (frm_release[4]),
    .frm_join     (frm_join[4]),
    .frm_drop     (frm_drop[4]),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (lane_ramp_wr[4]),
    .ramp_sel     (lane_ramp_sel[4]),
    .ramp_data    (lane_ramp_data[4]),
    .res_valid    (lane_res_valid[4]),
    .res_re       (lane_res_re[4]),
    .res_im       (lane_res_im[4]),
    .spec_valid   (lane_spec_valid[4]),
    .spec_re      (lane_spec_re[4]),
    .spec_im      (lane_spec_im[4]),
    .xsp_valid    (lane_xsp_valid[4]),
    .xsp_re       (lane_xsp_re[4]),
    .xsp_im       (lane_xsp_im[4]),
    .sts_marker   (sts_marker[4]),
    .sts_ready    (lane_ready[4]),
    .sts_member   (lane_member[4]),
    .sts_locked   (lane_locked[4]),
    .sts_overflow (lane_overflow[4]),
    .sts_hop_pos  (sts_hop_pos[4*HOP_POS_W +: HOP_POS_W]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 4*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ral_lane u_lane5 (
    .rclk         (rclk5),
    .rrst_n       (rrst5_n),
    .rx_data      (lane5_data),
    .rx_valid     (lane5_valid),
    .core_clk     (core_clk),
    .core_rst     (lane_core_rst[5]),
    .frm_start    (lane_frm_start[5]),
    .frm_release  (frm_release[5]),
    .frm_join     (frm_join[5]),
    .frm_drop     (frm_drop[5]),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (lane_ramp_wr[5]),
    .ramp_sel     (lane_ramp_sel[5]),
    .ramp_data    (lane_ramp_data[5]),
    .res_valid    (lane_res_valid[5]),
    .res_re       (lane_res_re[5]),
    .res_im       (lane_res_im[5]),
    .spec_valid   (lane_spec_valid[5]),
    .spec_re      (lane_spec_re[5]),
    .spec_im      (lane_spec_im[5]),
    .xsp_valid    (lane_xsp_valid[5]),
    .xsp_re       (lane_xsp_re[5]),
    .xsp_im       (lane_xsp_im[5]),
    .sts_marker   (sts_marker[5]),
    .sts_ready    (lane_ready[5]),
    .sts_member   (lane_member[5]),
    .sts_locked   (lane_locked[5]),
    .sts_overflow (lane_overflow[5]),
    .sts_hop_pos  (sts_hop_pos[5*HOP_POS_W +: HOP_POS_W]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 5*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ral_lane u_lane6 (
    .rclk         (rclk6),
    .rrst_n       (rrst6_n),
    .rx_data      (lane6_data),
    .rx_valid     (lane6_valid),
    .core_clk     (core_clk),
    .core_rst     (lane_core_rst[6]),
    .frm_start    (lane_frm_start[6]),
    .frm_release  (frm_release[6]),
    .frm_join     (frm_join[6]),
    .frm_drop     (frm_drop[6]),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (lane_ramp_wr[6]),
    .ramp_sel     (lane_ramp_sel[6]),
    .ramp_data    (lane_ramp_data[6]),
    .res_valid    (lane_res_valid[6]),
    .res_re       (lane_res_re[6]),
    .res_im       (lane_res_im[6]),
    .spec_valid   (lane_spec_valid[6]),
    .spec_re      (lane_spec_re[6]),
    .spec_im      (lane_spec_im[6]),
    .xsp_valid    (lane_xsp_valid[6]),
    .xsp_re       (lane_xsp_re[6]),
    .xsp_im       (lane_xsp_im[6]),
    .sts_marker   (sts_marker[6]),
    .sts_ready    (lane_ready[6]),
    .sts_member   (lane_member[6]),
    .sts_locked   (lane_locked[6]),
    .sts_overflow (lane_overflow[6]),
    .sts_hop_pos  (sts_hop_pos[6*HOP_POS_W +: HOP_POS_W]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 6*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  ral_lane u_lane7 (
    .rclk         (rclk7),
    .rrst_n       (rrst7_n),
    .rx_data      (lane7_data),
    .rx_valid     (lane7_valid),
    .core_clk     (core_clk),
    .core_rst     (lane_core_rst[7]),
    .frm_start    (lane_frm_start[7]),
    .frm_release  (frm_release[7]),
    .frm_join     (frm_join[7]),
    .frm_drop     (frm_drop[7]),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (lane_ramp_wr[7]),
    .ramp_sel     (lane_ramp_sel[7]),
    .ramp_data    (lane_ramp_data[7]),
    .res_valid    (lane_res_valid[7]),
    .res_re       (lane_res_re[7]),
    .res_im       (lane_res_im[7]),
    .spec_valid   (lane_spec_valid[7]),
    .spec_re      (lane_spec_re[7]),
    .spec_im      (lane_spec_im[7]),
    .xsp_valid    (lane_xsp_valid[7]),
    .xsp_re       (lane_xsp_re[7]),
    .xsp_im       (lane_xsp_im[7]),
    .sts_marker   (sts_marker[7]),
    .sts_ready    (lane_ready[7]),
    .sts_member   (lane_member[7]),
    .sts_locked   (lane_locked[7]),
    .sts_overflow (lane_overflow[7]),
    .sts_hop_pos  (sts_hop_pos[7*HOP_POS_W +: HOP_POS_W]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 7*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // control
  logic [LANES-1:0]     lane_enable;
  logic [LANES-1:0]     track_enable;
  logic [9:0]           bulk_delay;
  logic [8:0]           deskew_cycles;
  logic [3:0]           leak_shift;
  logic [5:0]           gain_shift;
  logic [5:0]           phase_shift;
  logic [5:0]           slope_shift;
  logic                 window_ready_lane;
  logic                 window_ready_free;
  logic [9:0]           w0;
  logic [31:0]          drop_count;
  logic [LANES-1:0]     joined;
  logic [31:0]          block_count;

  top_datapath u_datapath (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .main_tdata        (main_tdata),
    .main_tvalid       (main_tvalid),
    .main_tready       (main_tready),
    .resid_tdata       (resid_tdata),
    .resid_tvalid      (resid_tvalid),
    .resid_tready      (resid_tready),
    .blk_start         (blk_start),
    .blk_lane_timing   (blk_lane_timing),
    .capture_w0        (capture_w0),
    .bulk_delay        (bulk_delay),
    .window_ready_lane (window_ready_lane),
    .window_ready_free (window_ready_free),
    .w0                (w0),
    .drop_count        (drop_count),
    .y_re              (y_re),
    .y_im              (y_im),
    .r_valid           (r_valid),
    .r_re              (r_re),
    .r_im              (r_im)
  );

  top_deskew u_deskew (
    .clk               (core_clk),
    .rst               (deskew_rst),
    .lane_enable       (lane_enable),
    .deskew_cycles     (deskew_cycles),
    .sts_marker        (sts_marker),
    .sts_hop_pos       (sts_hop_pos),
    .sts_ready         (sts_ready),
    .sts_member        (sts_member),
    .sts_locked        (sts_locked),
    .sts_overflow      (sts_overflow),
    .frm_release       (frm_release),
    .frm_join          (frm_join),
    .frm_drop          (frm_drop),
    .frm_hop_pos       (frm_hop_pos),
    .window_ready_lane (window_ready_lane),
    .window_ready_free (window_ready_free),
    .blk_start         (blk_start),
    .blk_lane_timing   (blk_lane_timing),
    .capture_w0        (capture_w0),
    .joined            (joined),
    .block_count       (block_count)
  );

  // accumulators and tracking loop
  logic                   c_valid;
  logic [LOG_N-1:0]       c_bin;
  logic [LANES*ACC_W-1:0] c_value;
  logic                   window_req;
  logic [2:0]             window_lane;
  logic                   window_part;
  logic [5:0]             window_bin;
  logic                   window_ack;
  logic [ACC_W-1:0]       window_data;
  logic                   param_write;
  logic [2:0]             param_lane;
  logic [1:0]             param_sel;
  logic [31:0]            param_data;
  logic [31:0]            param_read_data;

  top_accum u_accum (
    .clk         (core_clk),
    .rst         (accum_rst),
    .scan_en     (scan_en),
    .blk_start   (blk_start),
    .leak_shift  (leak_shift),
    .xsp_p       (xsp_p),
    .window_req  (window_req),
    .window_lane (window_lane),
    .window_part (window_part),
    .window_bin  (window_bin),
    .window_ack  (window_ack),
    .window_data (window_data),
    .c_valid     (c_valid),
    .c_bin       (c_bin),
    .c_value     (c_value)
  );

  top_track u_track (
    .clk             (core_clk),
    .rst             (track_rst),
    .scan_en         (scan_en),
    .blk_start       (blk_start),
    .capture_w0      (capture_w0),
    .c_valid         (c_valid),
    .c_bin           (c_bin),
    .c_value         (c_value),
    .track_enable    (track_enable),
    .gain_shift      (gain_shift),
    .phase_shift     (phase_shift),
    .slope_shift     (slope_shift),
    .param_write     (param_write),
    .param_lane      (param_lane),
    .param_sel       (param_sel),
    .param_data      (param_data),
    .param_read_lane (param_lane),
    .param_read_sel  (param_sel),
    .param_read_data (param_read_data),
    .ramp_wr         (ramp_wr),
    .ramp_sel        (ramp_sel),
    .ramp_data       (ramp_data)
  );

  // AHB and registers
  logic        access_start;
  logic        access_write;
  logic [12:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  top_ahb u_ahb (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .hrst           (hrst),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hsel       (ahb_hsel),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk            (core_clk),
    .rst            (regs_rst),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  top_regs u_regs (
    .clk             (core_clk),
    .rst             (regs_rst),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .lane_enable     (lane_enable),
    .track_enable    (track_enable),
    .bulk_delay      (bulk_delay),
    .deskew_cycles   (deskew_cycles),
    .leak_shift      (leak_shift),
    .gain_shift      (gain_shift),
    .phase_shift     (phase_shift),
    .slope_shift     (slope_shift),
    .sts_locked      (sts_locked),
    .sts_overflow    (sts_overflow),
    .joined          (joined),
    .w0              (w0),
    .block_count     (block_count),
    .drop_count      (drop_count),
    .param_write     (param_write),
    .param_lane      (param_lane),
    .param_sel       (param_sel),
    .param_data      (param_data),
    .param_read_data (param_read_data),
    .window_req      (window_req),
    .window_lane     (window_lane),
    .window_part     (window_part),
    .window_bin      (window_bin),
    .window_ack      (window_ack),
    .window_data     (window_data)
  );

  // DFE pass-through
  top_dfe_pipe u_dfe_pipe (
    .clk      (core_clk),
    .data_in  (dfe_in),
    .data_out (dfe_out)
  );

endmodule
