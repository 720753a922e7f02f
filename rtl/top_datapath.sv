// Stream datapath of the top: main input, alignment buffer, shared transform,
// combiner and residual output.

module top_datapath
  import ral_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // main stream in
  input  logic [31:0]            main_tdata,
  input  logic                   main_tvalid,
  output logic                   main_tready,

  // residual out
  output logic [31:0]            resid_tdata,
  output logic                   resid_tvalid,
  input  logic                   resid_tready,

  // block control
  input  logic                   blk_start,
  input  logic                   blk_lane_timing,
  input  logic                   capture_w0,
  input  logic [9:0]             bulk_delay,
  output logic                   window_ready_lane,
  output logic                   window_ready_free,
  output logic [9:0]             w0,
  output logic [31:0]            drop_count,

  // lane spectra in (zero for a lane that sent no bin), residual spectrum out
  input  logic [LANES*FFT_W-1:0] y_re,
  input  logic [LANES*FFT_W-1:0] y_im,
  output logic                   r_valid,
  output logic [FFT_W-1:0]       r_re,
  output logic [FFT_W-1:0]       r_im
);

  localparam int COUNT_W = ALIGN_PTR_W + 3;

  // Unit resets
  // rst closes the stream ports at once. Each unit is reset from its own
  // registered copy a cycle later, so no unit hangs on one large tree.
  logic main_rst;
  logic align_rst;
  logic fft_rst;
  logic combiner_rst;
  logic resid_rst;

  (* keep *)
  always_ff @(posedge clk) begin
    main_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    align_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fft_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    combiner_rst <= rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    resid_rst <= rst;
  end

  // Main input and alignment buffer
  logic               room_idle;
  logic               room_accept;
  logic [COUNT_W-1:0] write_count;
  logic [31:0]        first_half;
  logic               word_valid;
  logic [8:0]         word_address;
  logic [63:0]        word_data;
  logic               word_taken;

  top_main_in #(
    .COUNT_W (COUNT_W)
  ) u_main_in (
    .clk          (clk),
    .rst          (main_rst),
    .port_rst     (rst),
    .main_tdata   (main_tdata),
    .main_tvalid  (main_tvalid),
    .main_tready  (main_tready),
    .room_idle    (room_idle),
    .room_accept  (room_accept),
    .write_count  (write_count),
    .first_half   (first_half),
    .word_valid   (word_valid),
    .word_address (word_address),
    .word_data    (word_data),
    .word_taken   (word_taken)
  );

  logic             fwd_valid;
  logic             fwd_first;
  logic [FFT_W-1:0] fwd_re;
  logic [FFT_W-1:0] fwd_im;

  top_align_buf #(
    .COUNT_W (COUNT_W)
  ) u_align_buf (
    .clk               (clk),
    .rst               (align_rst),
    .blk_start         (blk_start),
    .blk_lane_timing   (blk_lane_timing),
    .capture_w0        (capture_w0),
    .bulk_delay        (bulk_delay),
    .window_ready_lane (window_ready_lane),
    .window_ready_free (window_ready_free),
    .w0                (w0),
    .write_count       (write_count),
    .first_half        (first_half),
    .word_valid        (word_valid),
    .word_address      (word_address),
    .word_data         (word_data),
    .word_taken        (word_taken),
    .room_idle         (room_idle),
    .room_accept       (room_accept),
    .fwd_valid         (fwd_valid),
    .fwd_first         (fwd_first),
    .fwd_re            (fwd_re),
    .fwd_im            (fwd_im)
  );

  // Shared transform
  // The forward window and the inverse residual never overlap in time, so
  // the engine input is a plain select on the forward valid.
  logic             inv_valid;
  logic             inv_first;
  logic [FFT_W-1:0] inv_re;
  logic [FFT_W-1:0] inv_im;
  logic             fft_valid;
  logic             fft_first;
  logic             fft_inverse;
  logic [FFT_W-1:0] fft_re;
  logic [FFT_W-1:0] fft_im;

  top_fft u_fft (
    .clk         (clk),
    .rst         (fft_rst),
    .in_valid    (fwd_valid || inv_valid),
    .in_first    (fwd_valid ? fwd_first : inv_first),
    .in_inverse  (!fwd_valid),
    .in_re       (fwd_valid ? fwd_re : inv_re),
    .in_im       (fwd_valid ? fwd_im : inv_im),
    .out_valid   (fft_valid),
    .out_first   (fft_first),
    .out_inverse (fft_inverse),
    .out_re      (fft_re),
    .out_im      (fft_im)
  );

  // Combiner and residual output
  top_combiner u_combiner (
    .clk         (clk),
    .rst         (combiner_rst),
    .scan_en     (scan_en),
    .blk_start   (blk_start),
    .y_re        (y_re),
    .y_im        (y_im),
    .r_valid     (r_valid),
    .r_re        (r_re),
    .r_im        (r_im),
    .fft_valid   (fft_valid),
    .fft_first   (fft_first),
    .fft_inverse (fft_inverse),
    .fft_re      (fft_re),
    .fft_im      (fft_im),
    .inv_valid   (inv_valid),
    .inv_first   (inv_first),
    .inv_re      (inv_re),
    .inv_im      (inv_im)
  );

  top_resid_out u_resid_out (
    .clk          (clk),
    .rst          (resid_rst),
    .port_rst     (rst),
    .scan_en      (scan_en),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_inverse  (fft_inverse),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .resid_tdata  (resid_tdata),
    .resid_tvalid (resid_tvalid),
    .resid_tready (resid_tready),
    .drop_count   (drop_count)
  );

endmodule
