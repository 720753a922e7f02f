// Top transform engine: F or G of one block a burst at one sample a cycle.
module top_fft
  import ral_pkg::*;
(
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

  // The registered butterfly inputs and twiddle products fit the fixed
  // latency only at N = 16, where the pipeline has spare cycles.
  localparam bit RETIME = (N == 16);

  fft_pipeline #(
    .STEP    (1),
    .LATENCY (TOP_FFT_LATENCY),
    .INVERT  (1'b1),
    .RETIME  (RETIME)
  ) u_pipeline (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_inverse  (in_inverse),
    .in_re       (in_re),
    .in_im       (in_im),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_inverse (out_inverse),
    .out_re      (out_re),
    .out_im      (out_im)
  );

endmodule
