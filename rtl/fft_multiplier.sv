// Signed multiplier that stops at carry-save form.
// The partial products are Baugh-Wooley rows, so that none needs sign
// extension, and a tree of full adders reduces them and one row of constants
// to two rows in a single cycle. The two rows add up to the product modulo
// 2^PRODUCT_W. The carry-propagate add is left to the user, who merges it
// with the sum that follows the multiplier.

module fft_multiplier
  import ral_pkg::*;
#(
  parameter int SAMPLE_W  = FFT_W,
  parameter int FACTOR_W  = 16,
  parameter int PRODUCT_W = SAMPLE_W + FACTOR_W
)(
  input  logic                       clk,
  input  logic signed [SAMPLE_W-1:0] sample,
  input  logic signed [FACTOR_W-1:0] factor,
  output logic [PRODUCT_W-1:0]       product_sum,
  output logic [PRODUCT_W-1:0]       product_carry
);

  localparam int ROWS = FACTOR_W + 1;

  // rows left after some rounds of 3:2 counters
  function automatic int rows_after(int rounds);
    int count;
    count = ROWS;
    for (int round = 0; round < rounds; round++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int rounds_to_two();
    int rounds;
    rounds = 0;
    while (rows_after(rounds) > 2) begin
      rounds++;
    end
    return rounds;
  endfunction

  localparam int ROUNDS = rounds_to_two();

  // The row of constants corrects the inverted bits of the Baugh-Wooley rows:
  // 2^(S-1) + 2^(F-1) - 2^(S+F-1), taken modulo 2^PRODUCT_W.
  localparam longint CORRECTION = (longint'(1) << (SAMPLE_W - 1)) + (longint'(1) << (FACTOR_W - 1))
                                - (longint'(1) << (SAMPLE_W + FACTOR_W - 1));

  logic [PRODUCT_W-1:0] rows [ROWS];
  logic [PRODUCT_W-1:0] reduced_sum;
  logic [PRODUCT_W-1:0] reduced_carry;

  // partial products
  for (genvar i = 0; i < FACTOR_W; i++) begin : g_row
    logic [SAMPLE_W-2:0] low;
    logic                high;

    assign low = sample[SAMPLE_W-2:0] & {(SAMPLE_W - 1){factor[i]}};
    assign high = sample[SAMPLE_W-1] & factor[i];

    if (i < FACTOR_W - 1) begin : g_plain
      assign rows[i] = PRODUCT_W'({!high, low}) << i;
    end else begin : g_sign
      assign rows[i] = PRODUCT_W'({high, ~low}) << i;
    end
  end

  assign rows[FACTOR_W] = PRODUCT_W'(CORRECTION);

  // Full-adder tree, three rows into two a round. It is written as one
  // procedure so that simulators see no loop through a shared array.
  always_comb begin
    logic [PRODUCT_W-1:0] level [ROWS];
    logic [PRODUCT_W-1:0] next_level [ROWS];
    logic [PRODUCT_W-1:0] a;
    logic [PRODUCT_W-1:0] b;
    logic [PRODUCT_W-1:0] c;

    level = rows;
    next_level = rows;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_after(round) / 3) begin
          a = level[3*g];
          b = level[3*g+1];
          c = level[3*g+2];
          next_level[2*g] = a ^ b ^ c;
          next_level[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (k < rows_after(round) - 3 * (rows_after(round) / 3)) begin
          next_level[2 * (rows_after(round) / 3) + k] = level[3 * (rows_after(round) / 3) + k];
        end
      end
      level = next_level;
    end
    reduced_sum = level[0];
    reduced_carry = level[1];
  end

  always_ff @(posedge clk) begin
    product_sum <= reduced_sum;
    product_carry <= reduced_carry;
  end

endmodule
