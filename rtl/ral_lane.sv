module ral_lane
  import ral_pkg::*;
(
  // SerDes side
  input  logic                 rclk,
  input  logic                 rrst_n,
  input  logic [65:0]          rx_data,
  input  logic                 rx_valid,

  // core side, from the top
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 frm_start,
  input  logic                 frm_release,
  input  logic                 frm_join,
  input  logic                 frm_drop,
  input  logic [HOP_POS_W-1:0] frm_hop_pos,
  input  logic                 ramp_wr,
  input  logic [1:0]           ramp_sel,
  input  logic [31:0]          ramp_data,
  input  logic                 res_valid,
  input  logic [FFT_W-1:0]     res_re,
  input  logic [FFT_W-1:0]     res_im,

  // core side, to the top
  output logic                 spec_valid,
  output logic [FFT_W-1:0]     spec_re,
  output logic [FFT_W-1:0]     spec_im,
  output logic                 xsp_valid,
  output logic [XSP_W-1:0]     xsp_re,
  output logic [XSP_W-1:0]     xsp_im,
  output logic                 sts_marker,
  output logic                 sts_ready,
  output logic                 sts_member,
  output logic                 sts_locked,
  output logic                 sts_overflow,
  output logic [HOP_POS_W-1:0] sts_hop_pos,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  // recovered-clock side
  logic        lane_rst;
  logic        block_valid;
  logic        block_write;
  logic [65:0] block;
  logic        lane_locked;
  logic        entry_valid;
  logic [64:0] entry;

  ral_reset_sync u_lane_reset (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .test_mode (test_mode),
    .rst       (lane_rst)
  );

  lane_blocklock u_blocklock (
    .clk         (rclk),
    .rst         (lane_rst),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .block_valid (block_valid),
    .block_write (block_write),
    .block       (block),
    .locked      (lane_locked)
  );

  lane_descrambler u_descrambler (
    .clk         (rclk),
    .rst         (lane_rst),
    .block_valid (block_valid),
    .block_write (block_write),
    .block       (block),
    .entry_valid (entry_valid),
    .entry       (entry)
  );

  // core port registers
  logic                 core_reset;
  logic                 start;
  logic                 release_marker;
  logic                 join_set;
  logic                 drop_marker;
  logic [HOP_POS_W-1:0] join_position;
  logic                 param_write;
  logic [1:0]           param_select;
  logic [31:0]          param_data;
  logic                 res_valid_in;
  logic [FFT_W-1:0]     res_re_in;
  logic [FFT_W-1:0]     res_im_in;

  always_ff @(posedge core_clk) begin
    core_reset <= core_rst;
    join_position <= frm_hop_pos;
    param_select <= ramp_sel;
    param_data <= ramp_data;
    res_re_in <= res_re;
    res_im_in <= res_im;
    if (core_reset) begin
      start <= 1'b0;
      release_marker <= 1'b0;
      join_set <= 1'b0;
      drop_marker <= 1'b0;
      param_write <= 1'b0;
      res_valid_in <= 1'b0;
    end else begin
      start <= frm_start;
      release_marker <= frm_release;
      join_set <= frm_join;
      drop_marker <= frm_drop;
      param_write <= ramp_wr;
      res_valid_in <= res_valid;
    end
  end

  // elastic buffer
  logic                   read_pop;
  logic                   read_valid;
  logic [64:0]            read_entry;
  logic [ELASTIC_PTR_W:0] read_level;
  logic                   read_flush;
  logic                   overflow;
  logic                   locked;

  lane_elastic u_elastic (
    .write_clk   (rclk),
    .write_rst   (lane_rst),
    .write_valid (entry_valid),
    .write_entry (entry),
    .read_clk    (core_clk),
    .read_rst    (core_reset),
    .read_pop    (read_pop),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .read_level  (read_level),
    .read_flush  (read_flush),
    .overflow    (overflow),
    .scan_en     (scan_en)
  );

  ral_sync #(.WIDTH(1)) u_lock_sync (
    .clk (core_clk),
    .d   (lane_locked),
    .q   (locked)
  );

  // framer
  logic                 fft_in_valid;
  logic                 fft_in_first;
  logic [SAMPLE_W-1:0]  fft_in_re;
  logic [SAMPLE_W-1:0]  fft_in_im;
  logic                 at_marker;
  logic                 ready;
  logic                 member;
  logic [HOP_POS_W-1:0] hop_position;

  lane_framer u_framer (
    .clk            (core_clk),
    .rst            (core_reset),
    .read_valid     (read_valid),
    .read_entry     (read_entry),
    .read_level     (read_level),
    .read_flush     (read_flush),
    .overflow       (overflow),
    .read_pop       (read_pop),
    .locked         (locked),
    .start          (start),
    .release_marker (release_marker),
    .join_set       (join_set),
    .drop_marker    (drop_marker),
    .join_position  (join_position),
    .fft_valid      (fft_in_valid),
    .fft_first      (fft_in_first),
    .fft_re         (fft_in_re),
    .fft_im         (fft_in_im),
    .at_marker      (at_marker),
    .ready          (ready),
    .member         (member),
    .hop_position   (hop_position),
    .scan_en        (scan_en)
  );

  // transform
  logic             bin_valid;
  logic             bin_first;
  logic [FFT_W-1:0] bin_re;
  logic [FFT_W-1:0] bin_im;

  lane_fft u_fft (
    .clk       (core_clk),
    .rst       (core_reset),
    .in_valid  (fft_in_valid),
    .in_first  (fft_in_first),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_valid (bin_valid),
    .out_first (bin_first),
    .out_re    (bin_re),
    .out_im    (bin_im)
  );

  // ramp
  logic             z_valid;
  logic [FFT_W-1:0] z_re;
  logic [FFT_W-1:0] z_im;
  logic             y_valid;
  logic [FFT_W-1:0] y_re;
  logic [FFT_W-1:0] y_im;

  lane_ramp u_ramp (
    .clk          (core_clk),
    .rst          (core_reset),
    .in_valid     (bin_valid),
    .in_first     (bin_first),
    .in_re        (bin_re),
    .in_im        (bin_im),
    .param_write  (param_write),
    .param_select (param_select),
    .param_data   (param_data),
    .z_valid      (z_valid),
    .z_re         (z_re),
    .z_im         (z_im),
    .y_valid      (y_valid),
    .y_re         (y_re),
    .y_im         (y_im),
    .scan_en      (scan_en)
  );

  // correlator
  logic             p_valid;
  logic [XSP_W-1:0] p_re;
  logic [XSP_W-1:0] p_im;

  lane_correlator u_correlator (
    .clk          (core_clk),
    .rst          (core_reset),
    .start        (start),
    .start_member (member),
    .z_valid      (z_valid),
    .z_re         (z_re),
    .z_im         (z_im),
    .res_valid    (res_valid_in),
    .res_re       (res_re_in),
    .res_im       (res_im_in),
    .xsp_valid    (p_valid),
    .xsp_re       (p_re),
    .xsp_im       (p_im),
    .scan_en      (scan_en)
  );

  // output port registers, data held at zero when not valid
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      spec_valid <= 1'b0;
      spec_re <= '0;
      spec_im <= '0;
      xsp_valid <= 1'b0;
      xsp_re <= '0;
      xsp_im <= '0;
      sts_marker <= 1'b0;
      sts_ready <= 1'b0;
      sts_member <= 1'b0;
      sts_locked <= 1'b0;
      sts_overflow <= 1'b0;
      sts_hop_pos <= '0;
    end else begin
      spec_valid <= y_valid;
      spec_re <= y_valid ? y_re : '0;
      spec_im <= y_valid ? y_im : '0;
      xsp_valid <= p_valid;
      xsp_re <= p_valid ? p_re : '0;
      xsp_im <= p_valid ? p_im : '0;
      sts_marker <= at_marker;
      sts_ready <= ready;
      sts_member <= member;
      sts_locked <= locked;
      sts_overflow <= overflow;
      sts_hop_pos <= hop_position;
    end
  end

  // The flow stitches the scan chains.
  assign scan_out = '0;

endmodule
