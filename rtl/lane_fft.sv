// Lane transform: F of one block at one sample every two cycles.
module lane_fft
  import ral_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic [SAMPLE_W-1:0] in_re,
  input  logic [SAMPLE_W-1:0] in_im,

  output logic                out_valid,
  output logic                out_first,
  output logic [FFT_W-1:0]    out_re,
  output logic [FFT_W-1:0]    out_im
);

  // input scaled by 4
  fft_pipeline #(
    .STEP    (2),
    .LATENCY (LANE_FFT_LATENCY)
  ) u_pipeline (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_inverse  (1'b0),
    .in_re       ({in_re, 2'b00}),
    .in_im       ({in_im, 2'b00}),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_inverse (),
    .out_re      (out_re),
    .out_im      (out_im)
  );

endmodule
