// Twiddle multiplier for one sample a cycle, after the stage pair of a segment
// of POINTS samples. The factors of a segment take only a few magnitudes, so
// each part of the sample is multiplied by every magnitude with fixed shifts
// and adds, and the position picks a multiple and a sign for each of the four
// products. The two products of each part are then summed with rounding,
// shifted and saturated. With PRODUCT_REG set, the picked products are
// registered before the sum, which adds one cycle of latency.
module fft_twiddle
  import ral_pkg::*;
#(
  parameter int POINTS      = 8,
  parameter bit PRODUCT_REG = 1'b0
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

  localparam int STAGES = 4 + int'(PRODUCT_REG);
  localparam int INDEX_W = $clog2(POINTS);
  localparam int FACTOR_W = 16;
  localparam int PRODUCT_W = FFT_W + FACTOR_W;
  localparam int SUM_W = PRODUCT_W + 1;
  localparam int UNIT = 16384;
  localparam real PI = 3.141592653589793;

  // Magnitudes other than 0 and 1.0, at most one a position
  localparam int MOST = POINTS;
  localparam int CODE_W = $clog2(MOST + 2);

  typedef int magnitudes_t [MOST];

  function automatic int exponent(int position);
    int quarter;
    int offset;
    quarter = position / (POINTS / 4);
    offset = position % (POINTS / 4);
    case (quarter)
      1: return 2 * offset;
      2: return offset;
      3: return 3 * offset;
      default: return 0;
    endcase
  endfunction

  // the same rounding as the factor table of the specification
  function automatic int factor(int position, bit imaginary, bit inverse);
    real angle;
    angle = 2.0 * PI * exponent(position) / POINTS;
    if (!imaginary) begin
      return int'($floor(16384.0 * $cos(angle) + 0.5));
    end
    if (inverse) begin
      return int'($floor(16384.0 * $sin(angle) + 0.5));
    end
    return int'($floor(-16384.0 * $sin(angle) + 0.5));
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic magnitudes_t find_magnitudes();
    magnitudes_t result;
    int count;
    bit known;
    int value;
    count = 0;
    for (int m = 0; m < MOST; m++) begin
      result[m] = 0;
    end
    for (int p = 0; p < POINTS; p++) begin
      for (int part = 0; part < 4; part++) begin
        value = magnitude(factor(p, part[0], part[1]));
        known = (value == 0) || (value == UNIT);
        for (int m = 0; m < count; m++) begin
          if (result[m] == value) begin
            known = 1'b1;
          end
        end
        if (!known) begin
          result[count] = value;
          count++;
        end
      end
    end
    return result;
  endfunction

  localparam magnitudes_t MAGNITUDES = find_magnitudes();

  function automatic int count_magnitudes();
    int count;
    count = 0;
    for (int m = 0; m < MOST; m++) begin
      if (MAGNITUDES[m] != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int COUNT = count_magnitudes();

  // code 0 is zero, 1 is 1.0 and 2 + m is MAGNITUDES[m]
  function automatic logic [CODE_W:0] encode(int value);
    logic [CODE_W-1:0] code;
    code = '0;
    if (magnitude(value) == UNIT) begin
      code = CODE_W'(1);
    end
    for (int m = 0; m < COUNT; m++) begin
      if (MAGNITUDES[m] == magnitude(value)) begin
        code = CODE_W'(2 + m);
      end
    end
    return {value < 0, code};
  endfunction

  // bits of a constant's canonical signed digits that are +1 or -1
  function automatic logic [FACTOR_W-1:0] digits(int value, bit negative);
    int rest;
    int digit;
    logic [FACTOR_W-1:0] result;
    rest = value;
    result = '0;
    for (int b = 0; b < FACTOR_W; b++) begin
      digit = (rest % 2 == 0) ? 0 : 2 - (rest % 4);
      rest = (rest - digit) / 2;
      result[b] = negative ? (digit < 0) : (digit > 0);
    end
    return result;
  endfunction

  // codes by position, real part, forward and inverse imaginary parts
  typedef logic [3*(CODE_W+1)-1:0] codes_t [POINTS];

  function automatic codes_t code_table();
    codes_t result;
    for (int p = 0; p < POINTS; p++) begin
      result[p] = {encode(factor(p, 1'b1, 1'b1)), encode(factor(p, 1'b1, 1'b0)), encode(factor(p, 1'b0, 1'b0))};
    end
    return result;
  endfunction

  localparam codes_t CODES = code_table();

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

  // factor codes, a sign and a magnitude for each part
  logic [CODE_W:0] code_re;
  logic [CODE_W:0] code_im;

  assign code_re = CODES[index][CODE_W:0];
  assign code_im = in_inverse ? CODES[index][3*(CODE_W+1)-1:2*(CODE_W+1)] : CODES[index][2*(CODE_W+1)-1:CODE_W+1];

  logic signed [FFT_W-1:0] z_re;
  logic signed [FFT_W-1:0] z_im;
  logic [CODE_W:0]         w_re;
  logic [CODE_W:0]         w_im;

  always_ff @(posedge clk) begin
    z_re <= in_re;
    z_im <= in_im;
    w_re <= code_re;
    w_im <= code_im;
  end

  // multiples of both parts
  logic signed [PRODUCT_W-1:0] multiple_re [COUNT + 2];
  logic signed [PRODUCT_W-1:0] multiple_im [COUNT + 2];
  logic [CODE_W:0]             w_re_q;
  logic [CODE_W:0]             w_im_q;

  for (genvar m = 0; m < COUNT; m++) begin : g_multiple
    localparam logic [FACTOR_W-1:0] PLUS = digits(MAGNITUDES[m], 1'b0);
    localparam logic [FACTOR_W-1:0] MINUS = digits(MAGNITUDES[m], 1'b1);

    always_ff @(posedge clk) begin
      logic signed [PRODUCT_W-1:0] sum_re;
      logic signed [PRODUCT_W-1:0] sum_im;
      sum_re = '0;
      sum_im = '0;
      for (int b = 0; b < FACTOR_W; b++) begin
        if (PLUS[b]) begin
          sum_re = sum_re + (PRODUCT_W'(z_re) <<< b);
          sum_im = sum_im + (PRODUCT_W'(z_im) <<< b);
        end else if (MINUS[b]) begin
          sum_re = sum_re - (PRODUCT_W'(z_re) <<< b);
          sum_im = sum_im - (PRODUCT_W'(z_im) <<< b);
        end
      end
      multiple_re[2 + m] <= sum_re;
      multiple_im[2 + m] <= sum_im;
    end
  end

  always_ff @(posedge clk) begin
    multiple_re[1] <= PRODUCT_W'(z_re) <<< 14;
    multiple_im[1] <= PRODUCT_W'(z_im) <<< 14;
    w_re_q <= w_re;
    w_im_q <= w_im;
  end

  assign multiple_re[0] = '0;
  assign multiple_im[0] = '0;

  // Complex sum with rounding. A negative product is taken as the inverted
  // multiple plus one, and the ones join the rounding constant.
  logic [PRODUCT_W-1:0]    re_re;
  logic [PRODUCT_W-1:0]    im_im;
  logic [PRODUCT_W-1:0]    re_im;
  logic [PRODUCT_W-1:0]    im_re;
  logic [1:0]              ones_re;
  logic [1:0]              ones_im;
  logic signed [SUM_W-1:0] acc_re;
  logic signed [SUM_W-1:0] acc_im;

  if (PRODUCT_REG) begin : g_product_reg
    always_ff @(posedge clk) begin
      re_re <= multiple_re[w_re_q[CODE_W-1:0]] ^ {PRODUCT_W{w_re_q[CODE_W]}};
      im_im <= multiple_im[w_im_q[CODE_W-1:0]] ^ {PRODUCT_W{!w_im_q[CODE_W]}};
      re_im <= multiple_re[w_im_q[CODE_W-1:0]] ^ {PRODUCT_W{w_im_q[CODE_W]}};
      im_re <= multiple_im[w_re_q[CODE_W-1:0]] ^ {PRODUCT_W{w_re_q[CODE_W]}};
      ones_re <= 2'(w_re_q[CODE_W]) + 2'(!w_im_q[CODE_W]);
      ones_im <= 2'(w_im_q[CODE_W]) + 2'(w_re_q[CODE_W]);
    end
  end else begin : g_product_wire
    assign re_re = multiple_re[w_re_q[CODE_W-1:0]] ^ {PRODUCT_W{w_re_q[CODE_W]}};
    assign im_im = multiple_im[w_im_q[CODE_W-1:0]] ^ {PRODUCT_W{!w_im_q[CODE_W]}};
    assign re_im = multiple_re[w_im_q[CODE_W-1:0]] ^ {PRODUCT_W{w_im_q[CODE_W]}};
    assign im_re = multiple_im[w_re_q[CODE_W-1:0]] ^ {PRODUCT_W{w_re_q[CODE_W]}};
    assign ones_re = 2'(w_re_q[CODE_W]) + 2'(!w_im_q[CODE_W]);
    assign ones_im = 2'(w_im_q[CODE_W]) + 2'(w_re_q[CODE_W]);
  end

  always_ff @(posedge clk) begin
    acc_re <= SUM_W'($signed(re_re)) + SUM_W'($signed(im_im)) + SUM_W'(8192 + 32'(ones_re));
    acc_im <= SUM_W'($signed(re_im)) + SUM_W'($signed(im_re)) + SUM_W'(8192 + 32'(ones_im));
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
