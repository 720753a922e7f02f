// Delay and carrier-offset phase ramp with the lane's complex gain.
// For each bin the angle phi + k*sigma is formed from the signed bin index,
// the bin is turned to within a quarter turn by wiring and then by a
// twelve-step CORDIC, and the result Z is scaled by the gain g into Y.
// Shadow parameters become active when the first bin of a block passes the
// input register, and the gain follows that bin down to the multiplier.

module lane_ramp
  import ral_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // bins from the transform, bit-reversed position order
  input  logic                in_valid,
  input  logic                in_first,
  input  logic [FFT_W-1:0]    in_re,
  input  logic [FFT_W-1:0]    in_im,

  // shadow parameter writes
  input  logic                param_write,
  input  logic [1:0]          param_select,
  input  logic [31:0]         param_data,

  // Z to the correlator
  output logic                z_valid,
  output logic [FFT_W-1:0]    z_re,
  output logic [FFT_W-1:0]    z_im,

  // Y to the port
  output logic                y_valid,
  output logic [FFT_W-1:0]    y_re,
  output logic [FFT_W-1:0]    y_im,

  input  logic                scan_en
);

  // Y leaves this many cycles after its bin arrives. The stages after the
  // pipeline are plain delay because the port latency is fixed.
  localparam int Y_DELAY = LANE_Y_LATENCY - LANE_RAMP_ENTRY - 1;
  localparam int PIPE_DEPTH = 23;
  localparam int Y_PAD = Y_DELAY - PIPE_DEPTH;

  if (Y_PAD < 0) begin : g_latency_check
    $error("lane_ramp pipeline is longer than the lane latency allows");
  end

  // shadow and active parameters
  logic [31:0] shadow_gain;
  logic [31:0] shadow_phase;
  logic [31:0] shadow_slope;
  logic [31:0] active_gain;
  logic [31:0] active_phase;
  logic [31:0] active_slope;
  logic [31:0] gain_in_use;
  logic [2:0]  shadow_load;
  logic        copy;
  logic        gain_load;

  assign shadow_load[0] = param_write && param_select == 2'd0;
  assign shadow_load[1] = param_write && param_select == 2'd1;
  assign shadow_load[2] = param_write && param_select == 2'd2;

  logic [2:0] shadow_clk;

  for (genvar i = 0; i < 3; i++) begin : g_shadow_gate
    ral_clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    (shadow_load[i] || rst),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[i])
    );
  end

  always_ff @(posedge shadow_clk[0]) begin
    shadow_gain <= rst ? '0 : param_data;
  end

  always_ff @(posedge shadow_clk[1]) begin
    shadow_phase <= rst ? '0 : param_data;
  end

  always_ff @(posedge shadow_clk[2]) begin
    shadow_slope <= rst ? '0 : param_data;
  end

  logic active_clk;
  logic gain_clk;

  ral_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (copy || rst),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  ral_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_load || rst),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge active_clk) begin
    active_gain <= rst ? '0 : shadow_gain;
    active_phase <= rst ? '0 : shadow_phase;
    active_slope <= rst ? '0 : shadow_slope;
  end

  always_ff @(posedge gain_clk) begin
    gain_in_use <= rst ? '0 : active_gain;
  end

  // input register and bin position
  logic                    valid1;
  logic                    first1;
  logic [LOG_N-1:0]        position1;
  logic signed [FFT_W-1:0] re1;
  logic signed [FFT_W-1:0] im1;

  always_ff @(posedge clk) begin
    re1 <= in_re;
    im1 <= in_im;
    if (rst) begin
      valid1 <= 1'b0;
      first1 <= 1'b0;
      position1 <= '0;
    end else begin
      valid1 <= in_valid;
      first1 <= in_valid && in_first;
      if (in_valid) begin
        position1 <= in_first ? '0 : position1 + 1'b1;
      end
    end
  end

  assign copy = valid1 && first1;

  // angle products, sigma split in halves
  logic                    valid2;
  logic                    first2;
  logic [LOG_N-1:0]        position2;
  logic signed [FFT_W-1:0] re2;
  logic signed [FFT_W-1:0] im2;

  always_ff @(posedge clk) begin
    position2 <= position1;
    re2 <= re1;
    im2 <= im1;
    if (rst) begin
      valid2 <= 1'b0;
      first2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      first2 <= first1;
    end
  end

  logic signed [LOG_N-1:0]     bin_index;
  logic signed [LOG_N+16:0]    slope_low_product;
  logic signed [LOG_N+15:0]    slope_high_product;
  logic signed [LOG_N+16:0]    low_product3;
  logic [15:0]                 high_product3;
  logic                        valid3;
  logic                        first3;
  logic signed [FFT_W-1:0]     re3;
  logic signed [FFT_W-1:0]     im3;

  always_comb begin
    for (int b = 0; b < LOG_N; b++) begin
      bin_index[b] = position2[LOG_N - 1 - b];
    end
  end

  assign slope_low_product = bin_index * $signed({1'b0, active_slope[15:0]});
  assign slope_high_product = bin_index * $signed(active_slope[31:16]);

  always_ff @(posedge clk) begin
    low_product3 <= slope_low_product;
    high_product3 <= slope_high_product[15:0];
    re3 <= re2;
    im3 <= im2;
    if (rst) begin
      valid3 <= 1'b0;
      first3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      first3 <= first2;
    end
  end

  // angle, top half of theta
  logic [31:0]             theta;
  logic [15:0]             angle4;
  logic                    valid4;
  logic                    first4;
  logic signed [FFT_W-1:0] re4;
  logic signed [FFT_W-1:0] im4;

  assign theta = active_phase + {high_product3, 16'd0} + 32'(low_product3);

  always_ff @(posedge clk) begin
    angle4 <= theta[31:16];
    re4 <= re3;
    im4 <= im3;
    if (rst) begin
      valid4 <= 1'b0;
      first4 <= 1'b0;
    end else begin
      valid4 <= valid3;
      first4 <= first3;
    end
  end

  // quadrant by wiring, residual angle in [-8192, 8191]
  logic [15:0]        shifted_angle;
  logic [1:0]         quadrant;
  logic signed [15:0] residual;
  logic signed [19:0] wide_re;
  logic signed [19:0] wide_im;
  logic signed [19:0] turned_re;
  logic signed [19:0] turned_im;

  assign shifted_angle = angle4 + 16'd8192;
  assign quadrant = shifted_angle[15:14];
  assign residual = {{3{~shifted_angle[13]}}, shifted_angle[12:0]};
  assign wide_re = 20'(re4);
  assign wide_im = 20'(im4);

  always_comb begin
    case (quadrant)
      2'd0: begin
        turned_re = wide_re;
        turned_im = wide_im;
      end
      2'd1: begin
        turned_re = -wide_im;
        turned_im = wide_re;
      end
      2'd2: begin
        turned_re = -wide_re;
        turned_im = -wide_im;
      end
      default: begin
        turned_re = wide_im;
        turned_im = -wide_re;
      end
    endcase
  end

  logic               valid5;
  logic               first5;
  logic signed [19:0] re5;
  logic signed [19:0] im5;
  logic signed [15:0] residual5;

  always_ff @(posedge clk) begin
    re5 <= turned_re;
    im5 <= turned_im;
    residual5 <= residual;
    if (rst) begin
      valid5 <= 1'b0;
      first5 <= 1'b0;
    end else begin
      valid5 <= valid4;
      first5 <= first4;
    end
  end

  // CORDIC, thirteen stages
  logic               valid18;
  logic               first18;
  logic signed [19:0] re18;
  logic signed [19:0] im18;

  lane_cordic #(.TAG_W(1)) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (valid5),
    .in_tag    (first5),
    .in_re     (re5),
    .in_im     (im5),
    .in_angle  (residual5),
    .out_valid (valid18),
    .out_tag   (first18),
    .out_re    (re18),
    .out_im    (im18)
  );

  // Z, halved and rounded
  function automatic logic signed [FFT_W-1:0] halve(input logic signed [19:0] value);
    logic signed [20:0] rounded;
    logic signed [19:0] half;
    rounded = 21'(value) + 21'sd1;
    half = 20'(rounded >>> 1);
    if (half > 20'sd131071) begin
      return 18'sd131071;
    end else if (half < -20'sd131072) begin
      return -18'sd131072;
    end else begin
      return half[FFT_W-1:0];
    end
  endfunction

  logic                    valid19;
  logic signed [FFT_W-1:0] zre19;
  logic signed [FFT_W-1:0] zim19;

  // Z is held between bins, which arrive every other cycle.
  always_ff @(posedge clk) begin
    if (valid18) begin
      zre19 <= halve(re18);
      zim19 <= halve(im18);
    end
    if (rst) begin
      valid19 <= 1'b0;
    end else begin
      valid19 <= valid18;
    end
  end

  assign z_valid = valid19;
  assign z_re = zre19;
  assign z_im = zim19;

  // The previous block's last bins can still be in the multiplier when the
  // next block's parameters become active, so the gain is taken again here.
  assign gain_load = valid18 && first18;

  // Y.i = Z.i*g.i - Z.q*g.q in the bin's first cycle and Y.q = Z.i*g.q +
  // Z.q*g.i in its second. The factors are registered beside Z, with g.q
  // already negated for the first cycle, so the products need neither a
  // multiplexer in front nor a subtraction after them. The first bin of a
  // block takes its gain from the active copy, which gain_in_use holds only
  // from the next cycle.
  logic [31:0]        gain_now;
  logic               imaginary19;
  logic signed [16:0] factor_i;
  logic signed [16:0] factor_q;

  assign gain_now = gain_load ? active_gain : gain_in_use;

  always_ff @(posedge clk) begin
    if (valid18) begin
      factor_i <= 17'($signed(gain_now[15:0]));
      factor_q <= -17'($signed(gain_now[31:16]));
    end else if (imaginary19 == 1'b0 && valid19) begin
      factor_i <= 17'($signed(gain_in_use[31:16]));
      factor_q <= 17'($signed(gain_in_use[15:0]));
    end
    if (rst) begin
      imaginary19 <= 1'b0;
    end else begin
      imaginary19 <= valid19 && !imaginary19;
    end
  end

  // products in carry-save form
  logic [34:0] i_sum;
  logic [34:0] i_carry;
  logic [34:0] q_sum;
  logic [34:0] q_carry;
  logic        valid20;
  logic        imaginary20;

  fft_multiplier #(
    .SAMPLE_W  (FFT_W),
    .FACTOR_W  (17),
    .PRODUCT_W (35)
  ) u_multiplier_i (
    .clk           (clk),
    .sample        (zre19),
    .factor        (factor_i),
    .product_sum   (i_sum),
    .product_carry (i_carry)
  );

  fft_multiplier #(
    .SAMPLE_W  (FFT_W),
    .FACTOR_W  (17),
    .PRODUCT_W (35)
  ) u_multiplier_q (
    .clk           (clk),
    .sample        (zim19),
    .factor        (factor_q),
    .product_sum   (q_sum),
    .product_carry (q_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid20 <= 1'b0;
      imaginary20 <= 1'b0;
    end else begin
      valid20 <= valid19 || imaginary19;
      imaginary20 <= imaginary19;
    end
  end

  // sum with rounding
  logic signed [34:0] sum21;
  logic               valid21;
  logic               imaginary21;

  always_ff @(posedge clk) begin
    sum21 <= i_sum + i_carry + q_sum + q_carry + 35'd8192;
    if (rst) begin
      valid21 <= 1'b0;
      imaginary21 <= 1'b0;
    end else begin
      valid21 <= valid20;
      imaginary21 <= imaginary20;
    end
  end

  // Y, scaled and saturated
  function automatic logic signed [FFT_W-1:0] scale(input logic signed [34:0] value);
    logic signed [20:0] shifted;
    shifted = 21'(value >>> 14);
    if (shifted > 21'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -21'sd131072) begin
      return -18'sd131072;
    end else begin
      return shifted[FFT_W-1:0];
    end
  endfunction

  logic                    y_valid_pipe [Y_PAD + 1];
  logic signed [FFT_W-1:0] y_re_pipe [Y_PAD + 1];
  logic signed [FFT_W-1:0] y_im_pipe [Y_PAD + 1];

  always_ff @(posedge clk) begin
    if (valid21 && !imaginary21) begin
      y_re_pipe[0] <= scale(sum21);
    end
    if (valid21 && imaginary21) begin
      y_im_pipe[0] <= scale(sum21);
    end
    if (rst) begin
      y_valid_pipe[0] <= 1'b0;
    end else begin
      y_valid_pipe[0] <= valid21 && imaginary21;
    end
  end

  for (genvar d = 0; d < Y_PAD; d++) begin : g_pad
    always_ff @(posedge clk) begin
      y_re_pipe[d + 1] <= y_re_pipe[d];
      y_im_pipe[d + 1] <= y_im_pipe[d];
      if (rst) begin
        y_valid_pipe[d + 1] <= 1'b0;
      end else begin
        y_valid_pipe[d + 1] <= y_valid_pipe[d];
      end
    end
  end

  assign y_valid = y_valid_pipe[Y_PAD];
  assign y_re = y_re_pipe[Y_PAD];
  assign y_im = y_im_pipe[Y_PAD];

endmodule
