// Signed 18x16 multiplier over two cycles: three partial products on slices of
// the factor in the first cycle, their sum in the second.
module fft_multiplier
  import ral_pkg::*;
(
  input  logic                     clk,
  input  logic signed [FFT_W-1:0]  sample,
  input  logic signed [15:0]       factor,
  output logic signed [FFT_W+15:0] product
);

  // The factor is cut into thirds rather than halves, because an 18x8 signed
  // array does not fit one cycle at the slow corner.
  logic signed [FFT_W+6:0] partial_low;
  logic signed [FFT_W+6:0] partial_middle;
  logic signed [FFT_W+3:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low <= sample * $signed({1'b0, factor[5:0]});
    partial_middle <= sample * $signed({1'b0, factor[11:6]});
    partial_high <= sample * $signed(factor[15:12]);
  end

  always_ff @(posedge clk) begin
    product <= ((FFT_W+16)'(partial_high) <<< 12) + ((FFT_W+16)'(partial_middle) <<< 6) + (FFT_W+16)'(partial_low);
  end

endmodule
