// Twiddle multiplier for one sample a cycle, after the stage pair of a segment
// of POINTS samples. The factor is looked up, the four products are formed in
// carry-save form in one cycle, and the two products of each part are then
// combined with rounding, shifted and saturated.
module fft_twiddle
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

  localparam int STAGES = 4;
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

  // factor lookup
  logic [FACTOR_W-1:0]        factor_re;
  logic [FACTOR_W-1:0]        factor_im;
  logic signed [FFT_W-1:0]    z_re;
  logic signed [FFT_W-1:0]    z_im;
  logic signed [FACTOR_W-1:0] w_re;
  logic signed [FACTOR_W-1:0] w_im;

  fft_twiddle_rom #(
    .POINTS (POINTS)
  ) u_rom (
    .index   (index),
    .inverse (in_inverse),
    .w_re    (factor_re),
    .w_im    (factor_im)
  );

  always_ff @(posedge clk) begin
    z_re <= in_re;
    z_im <= in_im;
    w_re <= factor_re;
    w_im <= factor_im;
  end

  // products in carry-save form
  logic [SUM_W-1:0] re_re_sum;
  logic [SUM_W-1:0] re_re_carry;
  logic [SUM_W-1:0] im_im_sum;
  logic [SUM_W-1:0] im_im_carry;
  logic [SUM_W-1:0] re_im_sum;
  logic [SUM_W-1:0] re_im_carry;
  logic [SUM_W-1:0] im_re_sum;
  logic [SUM_W-1:0] im_re_carry;

  fft_multiplier #(
    .SAMPLE_W  (FFT_W),
    .FACTOR_W  (FACTOR_W),
    .PRODUCT_W (SUM_W)
  ) u_re_re (
    .clk           (clk),
    .sample        (z_re),
    .factor        (w_re),
    .product_sum   (re_re_sum),
    .product_carry (re_re_carry)
  );

  fft_multiplier #(
    .SAMPLE_W  (FFT_W),
    .FACTOR_W  (FACTOR_W),
    .PRODUCT_W (SUM_W)
  ) u_im_im (
    .clk           (clk),
    .sample        (z_im),
    .factor        (w_im),
    .product_sum   (im_im_sum),
    .product_carry (im_im_carry)
  );

  fft_multiplier #(
    .SAMPLE_W  (FFT_W),
    .FACTOR_W  (FACTOR_W),
    .PRODUCT_W (SUM_W)
  ) u_re_im (
    .clk           (clk),
    .sample        (z_re),
    .factor        (w_im),
    .product_sum   (re_im_sum),
    .product_carry (re_im_carry)
  );

  fft_multiplier #(
    .SAMPLE_W  (FFT_W),
    .FACTOR_W  (FACTOR_W),
    .PRODUCT_W (SUM_W)
  ) u_im_re (
    .clk           (clk),
    .sample        (z_im),
    .factor        (w_re),
    .product_sum   (im_re_sum),
    .product_carry (im_re_carry)
  );

  // complex sum with rounding
  logic signed [SUM_W-1:0] acc_re;
  logic signed [SUM_W-1:0] acc_im;

  always_ff @(posedge clk) begin
    acc_re <= re_re_sum + re_re_carry - im_im_sum - im_im_carry + SUM_W'(8192);
    acc_im <= re_im_sum + re_im_carry + im_re_sum + im_re_carry + SUM_W'(8192);
  end

  // shift and saturate
  function automatic logic [FFT_W-1:0] narrow(logic signed [SUM_W-1:0] value);
    if (value[SUM_W-1:FFT_W+13] != {(SUM_W-FFT_W-13){value[SUM_W-1]}}) begin
      return {value[SUM_W-1], {(FFT_W-1){!value[SUM_W-1]}}};
    end
    return value[FFT_W+13:14];
  endfunction

  always_ff @(posedge clk) begin
    out_re <= narrow(acc_re);
    out_im <= narrow(acc_im);
  end

  // flags
  logic [STAGES-2:0] pipe_valid;
  logic [STAGES-2:0] pipe_first;
  logic [STAGES-2:0] pipe_inverse;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_inverse <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_inverse <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-3:0], in_valid};
      pipe_first <= {pipe_first[STAGES-3:0], in_valid && in_first};
      pipe_inverse <= {pipe_inverse[STAGES-3:0], in_inverse};
      out_valid <= pipe_valid[STAGES-2];
      out_first <= pipe_first[STAGES-2];
      out_inverse <= pipe_inverse[STAGES-2];
    end
  end

endmodule
