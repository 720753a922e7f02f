// The butterfly and its mutant with the line's first stage not reset give
// the same flags at every cycle once a reset of MIN_RESET cycles or more has
// begun. The inputs are free, except that in the cycle after a reset edge
// they carry no valid sample, as every upstream stage's flags are reset
// registers (the pipeline's entry and each butterfly's out_valid and
// out_first).
module butterfly_reset_equiv #(
  parameter int SPAN      = 1,
  parameter int STEP      = 2,
  parameter bit INVERT    = 1'b0,
  parameter bit IN_REG    = 1'b0,
  parameter int MIN_RESET = 2
)(
  input logic        clk,
  input logic        rst,
  input logic        in_valid,
  input logic        in_first,
  input logic        in_inverse,
  input logic [17:0] in_re,
  input logic [17:0] in_im
);
  logic        valid_a, first_a, inverse_a, valid_b, first_b, inverse_b;
  logic [17:0] re_a, im_a, re_b, im_b;

  fft_butterfly #(.SPAN(SPAN), .STEP(STEP), .INVERT(INVERT), .ROTATE(1'b1), .IN_REG(IN_REG)) u_design (
    .clk, .rst, .in_valid, .in_first, .in_inverse, .in_re, .in_im,
    .out_valid(valid_a), .out_first(first_a), .out_inverse(inverse_a), .out_re(re_a), .out_im(im_a));
  fft_butterfly_mutant #(.SPAN(SPAN), .STEP(STEP), .INVERT(INVERT), .ROTATE(1'b1), .IN_REG(IN_REG)) u_mutant (
    .clk, .rst, .in_valid, .in_first, .in_inverse, .in_re, .in_im,
    .out_valid(valid_b), .out_first(first_b), .out_inverse(inverse_b), .out_re(re_b), .out_im(im_b));

  // cycles since the start, and the length of the present reset
  logic       started = 1'b0;
  logic [3:0] reset_run = '0;
  logic       past_rst = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    past_rst <= rst;
    reset_run <= rst ? ((reset_run == 4'hf) ? reset_run : reset_run + 1'b1) : '0;
  end

  always_comb begin
    // the run begins in reset, and a reset lasts MIN_RESET cycles or more
    if (!started) assume (rst);
    if (started && past_rst && !rst) assume (reset_run >= MIN_RESET);
    // upstream flags are cleared one cycle into a reset
    if (started && past_rst) assume (!in_valid && !in_first);
    // the flags agree once the first reset edge has passed
    if (started) assert (first_a == first_b && valid_a == valid_b && inverse_a == inverse_b);
  end
endmodule
