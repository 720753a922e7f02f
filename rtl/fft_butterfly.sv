// Radix-2 butterfly with a delay-feedback line, used as BF2I or, with ROTATE
// set, as BF2II. The line is a shift register of SPAN * STEP cycles that moves
// in every cycle, so the differences of a burst leave on their own after its
// last input, and the flags travel beside the data in a line of the same length.
// With INVERT set, alternate words of the line are held inverted, which saves
// an inverter a bit with the kit's flop. With IN_REG set, the input and its
// pairing decision are registered first, which adds one cycle of latency.
module fft_butterfly
  import ral_pkg::*;
#(
  parameter int SPAN   = 1,
  parameter int STEP   = 1,
  parameter bit INVERT = 1'b0,
  parameter bit ROTATE = 1'b0,
  parameter bit IN_REG = 1'b0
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

  localparam int DEPTH = SPAN * STEP;
  localparam int HALF_BIT = $clog2(SPAN);
  localparam int COUNT_W = HALF_BIT + 1 + int'(ROTATE);

  // sample count within a segment
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] index;
  logic               pair;

  assign index = in_first ? '0 : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (in_valid) begin
      count <= index + 1'b1;
    end
  end

  // Sample in work, the later operand turned by swapping its parts. A
  // sample that is not paired is never turned, so the turned sample also
  // serves as the one written to the line.
  logic                    valid;
  logic                    first;
  logic                    inverse;
  logic                    swap_re;
  logic                    swap_im;
  logic signed [FFT_W-1:0] late_re;
  logic signed [FFT_W-1:0] late_im;
  logic [FFT_W-1:0]        pass_re;
  logic [FFT_W-1:0]        pass_im;

  if (IN_REG) begin : g_in_reg
    logic turn_next;

    assign turn_next = ROTATE && in_valid && index[HALF_BIT] && index[COUNT_W-1];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
        first <= 1'b0;
        inverse <= 1'b0;
        pair <= 1'b0;
        swap_re <= 1'b0;
        swap_im <= 1'b0;
      end else begin
        valid <= in_valid;
        first <= in_valid && in_first;
        inverse <= in_inverse;
        pair <= in_valid && index[HALF_BIT];
        swap_re <= turn_next && in_inverse;
        swap_im <= turn_next && !in_inverse;
      end
    end

    always_ff @(posedge clk) begin
      late_re <= turn_next ? in_im : in_re;
      late_im <= turn_next ? in_re : in_im;
    end

    assign pass_re = late_re;
    assign pass_im = late_im;
  end else begin : g_in_wire
    logic turn;

    assign valid = in_valid;
    assign first = in_valid && in_first;
    assign inverse = in_inverse;
    assign pair = in_valid && index[HALF_BIT];
    assign turn = ROTATE && pair && index[COUNT_W-1];
    assign swap_re = turn && inverse;
    assign swap_im = turn && !inverse;
    assign late_re = turn ? in_im : in_re;
    assign late_im = turn ? in_re : in_im;
    assign pass_re = in_re;
    assign pass_im = in_im;
  end

  // delay line
  logic [FFT_W-1:0] line_re [DEPTH];
  logic [FFT_W-1:0] line_im [DEPTH];
  logic             line_valid [DEPTH];
  logic             line_first [DEPTH];
  logic             line_inverse [DEPTH];
  logic [FFT_W-1:0] head_re;
  logic [FFT_W-1:0] head_im;

  always_ff @(posedge clk) begin
    line_re[0] <= head_re;
    line_im[0] <= head_im;
    for (int i = 1; i < DEPTH; i++) begin
      line_re[i] <= INVERT ? ~line_re[i-1] : line_re[i-1];
      line_im[i] <= INVERT ? ~line_im[i-1] : line_im[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        line_valid[i] <= 1'b0;
        line_first[i] <= 1'b0;
        line_inverse[i] <= 1'b0;
      end
    end else begin
      line_valid[0] <= valid;
      line_first[0] <= first;
      line_inverse[0] <= inverse;
      for (int i = 1; i < DEPTH; i++) begin
        line_valid[i] <= line_valid[i-1];
        line_first[i] <= line_first[i-1];
        line_inverse[i] <= line_inverse[i-1];
      end
    end
  end

  // earlier operand
  logic signed [FFT_W-1:0] early_re;
  logic signed [FFT_W-1:0] early_im;

  assign early_re = line_re[DEPTH-1] ^ {FFT_W{INVERT && ((DEPTH - 1) % 2 == 1)}};
  assign early_im = line_im[DEPTH-1] ^ {FFT_W{INVERT && ((DEPTH - 1) % 2 == 1)}};

  // exact sums and differences
  logic signed [FFT_W:0] plus_re;
  logic signed [FFT_W:0] plus_im;
  logic signed [FFT_W:0] minus_re;
  logic signed [FFT_W:0] minus_im;

  assign plus_re = early_re + late_re;
  assign plus_im = early_im + late_im;
  assign minus_re = early_re - late_re;
  assign minus_im = early_im - late_im;

  // After the swap, -j gives (early.i + late.q, early.q - late.i) for the sum,
  // so the real part keeps its adder and the imaginary part trades sum and
  // difference. +j trades the real part instead.
  logic signed [FFT_W:0] sum_re;
  logic signed [FFT_W:0] sum_im;
  logic signed [FFT_W:0] diff_re;
  logic signed [FFT_W:0] diff_im;

  assign sum_re = swap_re ? minus_re : plus_re;
  assign sum_im = swap_im ? minus_im : plus_im;
  assign diff_re = swap_re ? plus_re : minus_re;
  assign diff_im = swap_im ? plus_im : minus_im;

  // halve forward, saturate inverse
  function automatic logic [FFT_W-1:0] scale(logic signed [FFT_W:0] value, logic inverse);
    if (!inverse) begin
      return value[FFT_W:1];
    end
    if (value[FFT_W] != value[FFT_W-1]) begin
      return {value[FFT_W], {(FFT_W-1){!value[FFT_W]}}};
    end
    return value[FFT_W-1:0];
  endfunction

  assign head_re = pair ? scale(diff_re, inverse) : pass_re;
  assign head_im = pair ? scale(diff_im, inverse) : pass_im;

  // output: the sum while pairing, else the difference leaving the line
  always_ff @(posedge clk) begin
    out_re <= pair ? scale(sum_re, inverse) : early_re;
    out_im <= pair ? scale(sum_im, inverse) : early_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_inverse <= 1'b0;
    end else begin
      out_valid <= line_valid[DEPTH-1];
      out_first <= line_first[DEPTH-1];
      out_inverse <= line_inverse[DEPTH-1];
    end
  end

endmodule
