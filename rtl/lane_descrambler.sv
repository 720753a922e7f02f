// Self-synchronizing x^58 + x^39 + 1 descrambler and elastic-buffer entry
// format. Control blocks are alignment markers and leave the state alone.
// Every other header is treated as data, so a corrupted header in lock still
// yields its two samples and the lane keeps its sample count.

module lane_descrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        block_valid,
  input  logic        block_write,
  input  logic [65:0] block,
  output logic        entry_valid,
  output logic [64:0] entry
);

  localparam int STATE_W = 58;

  logic [STATE_W-1:0] state;
  logic [63:0]        payload;
  logic [63:0]        plain;
  logic               marker;
  logic [STATE_W+63:0] line;

  assign payload = block[65:2];
  assign marker = block[1:0] == 2'b01;

  // line[j] is the j-th received bit counted from the oldest state bit
  always_comb begin
    for (int j = 0; j < STATE_W; j++) begin
      line[j] = state[STATE_W - 1 - j];
    end
    for (int i = 0; i < 64; i++) begin
      line[STATE_W + i] = payload[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      plain[i] = payload[i] ^ line[STATE_W + i - 39] ^ line[STATE_W + i - 58];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
    end else if (block_valid && !marker) begin
      for (int k = 0; k < STATE_W; k++) begin
        state[k] <= payload[63 - k];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= marker ? {1'b1, 64'd0} : {1'b0, plain};
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= block_valid && block_write;
    end
  end

endmodule
