// Bit-reversed reorder of a burst of 2^BITS words, one word a cycle. Index
// bits i and BITS-1-i are swapped in turn, each by a delay line of
// 2^(BITS-1-i) - 2^i words that moves every cycle: a word whose index has
// bit i clear and bit BITS-1-i set goes straight out and the word leaving
// the line then takes a second pass through it. Alternate words of a line
// are inverted, which saves an inverter a bit with the kit's flop.

module top_bit_reverse #(
  parameter int BITS  = 4,
  parameter int WIDTH = 36
)(
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic             in_first,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic             out_first,
  output logic [WIDTH-1:0] out_data
);

  localparam int SWAPS = BITS / 2;

  function automatic int span(int swap);
    return (1 << (BITS - 1 - swap)) - (1 << swap);
  endfunction

  logic             stage_valid [SWAPS + 1];
  logic             stage_first [SWAPS + 1];
  logic [WIDTH-1:0] stage_data [SWAPS + 1];

  assign stage_valid[0] = in_valid;
  assign stage_first[0] = in_valid && in_first;
  assign stage_data[0] = in_data;

  for (genvar swap = 0; swap < SWAPS; swap++) begin : g_swap
    localparam int DEPTH = span(swap);

    logic [BITS-1:0]  count;
    logic [BITS-1:0]  index;
    logic             recirculate;
    logic [WIDTH-1:0] line [DEPTH];
    logic [WIDTH-1:0] line_out;
    logic [DEPTH-1:0] line_valid;
    logic [DEPTH-1:0] line_first;

    assign index = stage_first[swap] ? '0 : count;
    assign recirculate = stage_valid[swap] && !index[swap] && index[BITS-1-swap];

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= '0;
      end else if (stage_valid[swap]) begin
        count <= index + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      line[0] <= recirculate ? line_out : stage_data[swap];
      for (int i = 1; i < DEPTH; i++) begin
        line[i] <= ~line[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        line_valid <= '0;
        line_first <= '0;
      end else begin
        line_valid <= DEPTH'({line_valid, stage_valid[swap]});
        line_first <= DEPTH'({line_first, stage_first[swap]});
      end
    end

    assign stage_valid[swap+1] = line_valid[DEPTH-1];
    assign stage_first[swap+1] = line_first[DEPTH-1];
    assign line_out = line[DEPTH-1] ^ {WIDTH{1'((DEPTH - 1) % 2)}};
    assign stage_data[swap+1] = recirculate ? stage_data[swap] : line_out;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= stage_valid[SWAPS];
      out_first <= stage_first[SWAPS];
    end
  end

  always_ff @(posedge clk) begin
    out_data <= stage_data[SWAPS];
  end

endmodule
