// Twiddle multiplier for one sample every two cycles. The sample and its
// factor are held for two cycles while two 18x16 multipliers form the products
// of the real part and then those of the imaginary part, so both parts share
// one adder and one saturation step. The real part waits a cycle for the other.
module fft_twiddle_half
  import ral_pkg::*;
#(
  parameter int POINTS = 8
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

  localparam int STAGES = 5;
  localparam int INDEX_W = $clog2(POINTS);
  localparam int FACTOR_W = 16;
  localparam int PRODUCT_W = FFT_W + FACTOR_W;
  localparam int SUM_W = PRODUCT_W + 1;

  // position in the segment
  logic [INDEX_W-1:0] count;
  logic [INDEX_W-1:0] index;

  assign index = in_first ? '0 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (in_valid) begin
      count <= index + 1'b1;
    end
  end

  // factor lookup, the sample held for both of its cycles
  logic [FACTOR_W-1:0]        factor_re;
  logic [FACTOR_W-1:0]        factor_im;
  logic signed [FFT_W-1:0]    z_re;
  logic signed [FFT_W-1:0]    z_im;

  fft_twiddle_rom #(
    .POINTS (POINTS)
  ) u_rom (
    .index   (index),
    .inverse (in_inverse),
    .w_re    (factor_re),
    .w_im    (factor_im)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      z_re <= in_re;
      z_im <= in_im;
    end
  end

  // z.i * w.i and z.q * -w.q in the first cycle, z.i * w.q and z.q * w.i in
  // the second. The factors swap in their registers, and the one on z.q is
  // negated on the way, so that no multiplexer sits in front of the
  // multipliers and both parts are a plain sum after them.
  logic signed [FACTOR_W-1:0] factor_a;
  logic signed [FACTOR_W-1:0] factor_b;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      factor_a <= factor_re;
      factor_b <= -factor_im;
    end else begin
      factor_a <= -factor_b;
      factor_b <= factor_a;
    end
  end

  // products in carry-save form
  logic [SUM_W-1:0] sum_a;
  logic [SUM_W-1:0] carry_a;
  logic [SUM_W-1:0] sum_b;
  logic [SUM_W-1:0] carry_b;

  fft_multiplier #(
    .SAMPLE_W  (FFT_W),
    .FACTOR_W  (FACTOR_W),
    .PRODUCT_W (SUM_W)
  ) u_multiplier_a (
    .clk           (clk),
    .sample        (z_re),
    .factor        (factor_a),
    .product_sum   (sum_a),
    .product_carry (carry_a)
  );

  fft_multiplier #(
    .SAMPLE_W  (FFT_W),
    .FACTOR_W  (FACTOR_W),
    .PRODUCT_W (SUM_W)
  ) u_multiplier_b (
    .clk           (clk),
    .sample        (z_im),
    .factor        (factor_b),
    .product_sum   (sum_b),
    .product_carry (carry_b)
  );

  // sum with rounding, then shift and saturate, real part first
  logic signed [SUM_W-1:0] sum;
  logic [FFT_W-1:0]        result;
  logic [FFT_W-1:0]        result_re;

  always_ff @(posedge clk) begin
    sum <= sum_a + carry_a + sum_b + carry_b + SUM_W'(8192);
  end

  always_ff @(posedge clk) begin
    if (sum[SUM_W-1:FFT_W+13] != {(SUM_W-FFT_W-13){sum[SUM_W-1]}}) begin
      result <= {sum[SUM_W-1], {(FFT_W-1){!sum[SUM_W-1]}}};
    end else begin
      result <= sum[FFT_W+13:14];
    end
    result_re <= result;
  end

  assign out_re = result_re;
  assign out_im = result;

  // flags
  logic [STAGES-1:0] pipe_valid;
  logic [STAGES-1:0] pipe_first;
  logic [STAGES-1:0] pipe_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_inverse <= '0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-2:0], in_valid};
      pipe_first <= {pipe_first[STAGES-2:0], in_valid && in_first};
      pipe_inverse <= {pipe_inverse[STAGES-2:0], in_inverse};
    end
  end

  assign out_valid = pipe_valid[STAGES-1];
  assign out_first = pipe_first[STAGES-1];
  assign out_inverse = pipe_inverse[STAGES-1];

endmodule
