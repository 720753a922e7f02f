// 64b/66b block lock over a two-word bit-slip window.
// Each valid word is appended to the previous one, and the block at the
// current slip offset has its sync header tested. Out of lock, 64 good headers
// in a row give lock and a bad one slips by a bit. In lock, 16 bad headers in
// a window of 64 lose lock and slip.

module lane_blocklock (
  input  logic        clk,
  input  logic        rst,
  input  logic [65:0] rx_data,
  input  logic        rx_valid,
  output logic        block_valid,
  output logic        block_write,
  output logic [65:0] block,
  output logic        locked
);

  localparam int LOCK_COUNT = 64;
  localparam int WINDOW = 64;
  localparam int BAD_LIMIT = 16;
  localparam int LAST_SLIP = 65;

  // port registers
  logic [65:0] word;
  logic        word_valid;

  always_ff @(posedge clk) begin
    word <= rx_data;
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid;
    end
  end

  // slip window
  logic [65:0] previous;
  logic [6:0]  slip;
  logic        skip;
  logic [65:0] candidate;
  logic        tested;
  logic        header_good;

  assign candidate = 66'({word, previous} >> slip);
  assign tested = word_valid && !skip;
  assign header_good = candidate[0] ^ candidate[1];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous <= word;
    end
  end

  // lock state
  logic       in_lock;
  logic [5:0] good_count;
  logic [5:0] window_count;
  logic [3:0] bad_count;
  logic       gain_lock;
  logic       lose_lock;
  logic       do_slip;

  assign gain_lock = tested && !in_lock && header_good && good_count == 6'(LOCK_COUNT - 1);
  assign lose_lock = tested && in_lock && !header_good && bad_count == 4'(BAD_LIMIT - 1);
  assign do_slip = (tested && !in_lock && !header_good) || lose_lock;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_lock <= 1'b0;
      good_count <= '0;
      window_count <= '0;
      bad_count <= '0;
      slip <= '0;
      skip <= 1'b1;
    end else begin
      if (word_valid) begin
        skip <= do_slip;
      end

      if (do_slip) begin
        slip <= (slip == 7'(LAST_SLIP)) ? '0 : slip + 7'd1;
      end

      if (gain_lock) begin
        in_lock <= 1'b1;
      end else if (lose_lock) begin
        in_lock <= 1'b0;
      end

      if (tested && !in_lock) begin
        good_count <= header_good ? good_count + 6'd1 : '0;
      end else if (lose_lock) begin
        good_count <= '0;
      end

      if (tested && in_lock) begin
        window_count <= window_count + 6'd1;
        if (lose_lock || window_count == 6'(WINDOW - 1)) begin
          bad_count <= '0;
        end else if (!header_good) begin
          bad_count <= bad_count + 4'd1;
        end
      end else if (gain_lock) begin
        window_count <= '0;
        bad_count <= '0;
      end
    end
  end

  // tested block out
  always_ff @(posedge clk) begin
    block <= candidate;
    if (rst) begin
      block_valid <= 1'b0;
      block_write <= 1'b0;
      locked <= 1'b0;
    end else begin
      block_valid <= tested;
      block_write <= (tested && in_lock && !lose_lock) || gain_lock;
      locked <= (in_lock && !lose_lock) || gain_lock;
    end
  end

endmodule
