// Radix-2^2 single-path delay-feedback transform of N points, shared by the
// lane and top engines. Samples arrive in natural order, one every STEP cycles,
// and leave in bit-reversed position order at the same rate. Registers at the
// output pad the path to exactly LATENCY cycles from input to output. RETIME
// registers the input of every butterfly and the picked twiddle products,
// for the engine that runs at one sample a cycle.
module fft_pipeline
  import ral_pkg::*;
#(
  parameter int STEP    = 1,
  parameter int LATENCY = 0,
  parameter bit INVERT  = 1'b0,
  parameter bit RETIME  = 1'b0
)(
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_inverse,
  input  logic [FFT_W-1:0] in_re,
  input  logic [FFT_W-1:0] in_im,

  output logic             out_valid,
  output logic             out_first,
  output logic             out_inverse,
  output logic [FFT_W-1:0] out_re,
  output logic [FFT_W-1:0] out_im
);

  localparam int PAIRS = LOG_N / 2;
  localparam int RADIX2 = LOG_N % 2;
  localparam int BUTTERFLIES = 2 * PAIRS + RADIX2;
  localparam int TWIDDLES = PAIRS - 1 + RADIX2;
  localparam int TWIDDLE_LATENCY = (STEP == 2) ? 5 : 4 + int'(RETIME);
  localparam int BUTTERFLY_LATENCY = 1 + int'(RETIME);
  localparam int CORE_LATENCY = 1 + STEP * (N - 1) + BUTTERFLIES * BUTTERFLY_LATENCY + TWIDDLES * TWIDDLE_LATENCY;
  localparam int PAD = LATENCY - CORE_LATENCY;
  localparam int LINKS = 3 * PAIRS + 2;

  if (PAD < 0) begin : g_latency_check
    $error("fft_pipeline needs %0d cycles, LATENCY is %0d", CORE_LATENCY, LATENCY);
  end

  // stage links: pair s runs from link 3s to 3s+3, the radix-2 stage to the last
  logic             link_valid [LINKS];
  logic             link_first [LINKS];
  logic             link_inverse [LINKS];
  logic [FFT_W-1:0] link_re [LINKS];
  logic [FFT_W-1:0] link_im [LINKS];

  // input register
  logic             entry_valid;
  logic             entry_first;
  logic             entry_inverse;
  logic [FFT_W-1:0] entry_re;
  logic [FFT_W-1:0] entry_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_first <= 1'b0;
      entry_inverse <= 1'b0;
    end else begin
      entry_valid <= in_valid;
      entry_first <= in_valid && in_first;
      entry_inverse <= in_inverse;
    end
  end

  always_ff @(posedge clk) begin
    entry_re <= in_re;
    entry_im <= in_im;
  end

  assign link_valid[0] = entry_valid;
  assign link_first[0] = entry_first;
  assign link_inverse[0] = entry_inverse;
  assign link_re[0] = entry_re;
  assign link_im[0] = entry_im;

  // stage pairs over segments of N, N/4, N/16, ...
  for (genvar s = 0; s < PAIRS; s++) begin : g_pair
    localparam int SEGMENT = N >> (2 * s);

    fft_butterfly #(
      .SPAN   (SEGMENT / 2),
      .STEP   (STEP),
      .INVERT (INVERT),
      .ROTATE (1'b0),
      .IN_REG (RETIME)
    ) u_bf2i (
      .clk         (clk),
      .rst         (rst),
      .in_valid    (link_valid[3*s]),
      .in_first    (link_first[3*s]),
      .in_inverse  (link_inverse[3*s]),
      .in_re       (link_re[3*s]),
      .in_im       (link_im[3*s]),
      .out_valid   (link_valid[3*s+1]),
      .out_first   (link_first[3*s+1]),
      .out_inverse (link_inverse[3*s+1]),
      .out_re      (link_re[3*s+1]),
      .out_im      (link_im[3*s+1])
    );

    fft_butterfly #(
      .SPAN   (SEGMENT / 4),
      .STEP   (STEP),
      .INVERT (INVERT),
      .ROTATE (1'b1),
      .IN_REG (RETIME)
    ) u_bf2ii (
      .clk         (clk),
      .rst         (rst),
      .in_valid    (link_valid[3*s+1]),
      .in_first    (link_first[3*s+1]),
      .in_inverse  (link_inverse[3*s+1]),
      .in_re       (link_re[3*s+1]),
      .in_im       (link_im[3*s+1]),
      .out_valid   (link_valid[3*s+2]),
      .out_first   (link_first[3*s+2]),
      .out_inverse (link_inverse[3*s+2]),
      .out_re      (link_re[3*s+2]),
      .out_im      (link_im[3*s+2])
    );

    // a segment of four needs no twiddle, and at half rate two multipliers do
    if (SEGMENT > 4 && STEP == 2) begin : g_twiddle_half
      fft_twiddle_half #(
        .POINTS (SEGMENT)
      ) u_twiddle (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (link_valid[3*s+2]),
        .in_first    (link_first[3*s+2]),
        .in_inverse  (link_inverse[3*s+2]),
        .in_re       (link_re[3*s+2]),
        .in_im       (link_im[3*s+2]),
        .out_valid   (link_valid[3*s+3]),
        .out_first   (link_first[3*s+3]),
        .out_inverse (link_inverse[3*s+3]),
        .out_re      (link_re[3*s+3]),
        .out_im      (link_im[3*s+3])
      );
    end else if (SEGMENT > 4) begin : g_twiddle
      fft_twiddle #(
        .POINTS      (SEGMENT),
        .PRODUCT_REG (RETIME)
      ) u_twiddle (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (link_valid[3*s+2]),
        .in_first    (link_first[3*s+2]),
        .in_inverse  (link_inverse[3*s+2]),
        .in_re       (link_re[3*s+2]),
        .in_im       (link_im[3*s+2]),
        .out_valid   (link_valid[3*s+3]),
        .out_first   (link_first[3*s+3]),
        .out_inverse (link_inverse[3*s+3]),
        .out_re      (link_re[3*s+3]),
        .out_im      (link_im[3*s+3])
      );
    end else begin : g_through
      assign link_valid[3*s+3] = link_valid[3*s+2];
      assign link_first[3*s+3] = link_first[3*s+2];
      assign link_inverse[3*s+3] = link_inverse[3*s+2];
      assign link_re[3*s+3] = link_re[3*s+2];
      assign link_im[3*s+3] = link_im[3*s+2];
    end
  end

  // radix-2 stage when log2 N is odd
  if (RADIX2 != 0) begin : g_radix2
    fft_butterfly #(
      .SPAN   (1),
      .STEP   (STEP),
      .INVERT (INVERT),
      .ROTATE (1'b0),
      .IN_REG (RETIME)
    ) u_bf2 (
      .clk         (clk),
      .rst         (rst),
      .in_valid    (link_valid[LINKS-2]),
      .in_first    (link_first[LINKS-2]),
      .in_inverse  (link_inverse[LINKS-2]),
      .in_re       (link_re[LINKS-2]),
      .in_im       (link_im[LINKS-2]),
      .out_valid   (link_valid[LINKS-1]),
      .out_first   (link_first[LINKS-1]),
      .out_inverse (link_inverse[LINKS-1]),
      .out_re      (link_re[LINKS-1]),
      .out_im      (link_im[LINKS-1])
    );
  end else begin : g_even
    assign link_valid[LINKS-1] = link_valid[LINKS-2];
    assign link_first[LINKS-1] = link_first[LINKS-2];
    assign link_inverse[LINKS-1] = link_inverse[LINKS-2];
    assign link_re[LINKS-1] = link_re[LINKS-2];
    assign link_im[LINKS-1] = link_im[LINKS-2];
  end

  // padding to the fixed latency
  if (PAD == 0) begin : g_no_pad
    assign out_valid = link_valid[LINKS-1];
    assign out_first = link_first[LINKS-1];
    assign out_inverse = link_inverse[LINKS-1];
    assign out_re = link_re[LINKS-1];
    assign out_im = link_im[LINKS-1];
  end else begin : g_pad
    logic             pad_valid [PAD];
    logic             pad_first [PAD];
    logic             pad_inverse [PAD];
    logic [FFT_W-1:0] pad_re [PAD];
    logic [FFT_W-1:0] pad_im [PAD];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < PAD; i++) begin
          pad_valid[i] <= 1'b0;
          pad_first[i] <= 1'b0;
          pad_inverse[i] <= 1'b0;
        end
      end else begin
        pad_valid[0] <= link_valid[LINKS-1];
        pad_first[0] <= link_first[LINKS-1];
        pad_inverse[0] <= link_inverse[LINKS-1];
        for (int i = 1; i < PAD; i++) begin
          pad_valid[i] <= pad_valid[i-1];
          pad_first[i] <= pad_first[i-1];
          pad_inverse[i] <= pad_inverse[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      pad_re[0] <= link_re[LINKS-1];
      pad_im[0] <= link_im[LINKS-1];
      for (int i = 1; i < PAD; i++) begin
        pad_re[i] <= INVERT ? ~pad_re[i-1] : pad_re[i-1];
        pad_im[i] <= INVERT ? ~pad_im[i-1] : pad_im[i-1];
      end
    end

    assign out_valid = pad_valid[PAD-1];
    assign out_first = pad_first[PAD-1];
    assign out_inverse = pad_inverse[PAD-1];
    assign out_re = pad_re[PAD-1] ^ {FFT_W{INVERT && ((PAD - 1) % 2 == 1)}};
    assign out_im = pad_im[PAD-1] ^ {FFT_W{INVERT && ((PAD - 1) % 2 == 1)}};
  end

endmodule
