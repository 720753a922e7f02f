// Block lock: slip search, lock after 64 good headers, 15 bad headers in a
// window held, 16 bad headers spread over two windows held, 16 bad headers in
// one window lose lock, relock at the same offset.

module tb_lane_blocklock;

  localparam int OFFSET = 23;
  localparam int BLOCKS = 3000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [65:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        block_valid;
  logic        block_write;
  logic [65:0] block;
  logic        locked;

  lane_blocklock dut (
    .clk         (clk),
    .rst         (rst),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .block_valid (block_valid),
    .block_write (block_write),
    .block       (block),
    .locked      (locked)
  );

  always #4 clk = !clk;

  // transmitted blocks
  logic [65:0] sent [BLOCKS];
  int          index_of [logic [63:0]];
  bit          stream [$];
  int          generated = 0;
  int          lock_block = -1;
  int          phase = 0;
  int          errors = 0;

  // bad headers relative to the first block after lock, by window
  function automatic bit corrupt(int m);
    int rel;
    int window;
    int position;
    if (lock_block < 0 || phase != 1) begin
      return 1'b0;
    end
    rel = m - lock_block - 1;
    if (rel < 0) begin
      return 1'b0;
    end
    window = rel / 64;
    position = rel % 64;
    if (window == 2 && position >= 10 && position < 25) begin
      return 1'b1;
    end
    if (window == 4 && position >= 50) begin
      return 1'b1;
    end
    if (window == 5 && position < 8) begin
      return 1'b1;
    end
    if (window == 7 && position >= 20 && position < 36) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_block();
    logic [63:0] payload;
    logic [1:0]  header;
    payload = {$urandom(), $urandom()};
    header = ($urandom_range(0, 9) == 0) ? 2'b01 : 2'b10;
    if (corrupt(generated)) begin
      header = $urandom_range(0, 1) ? 2'b00 : 2'b11;
    end
    sent[generated] = {payload, header};
    index_of[payload] = generated;
    for (int b = 0; b < 66; b++) begin
      stream.push_back(sent[generated][b]);
    end
    generated++;
  endfunction

  // words with an offset and idle slots
  initial begin
    for (int b = 0; b < OFFSET; b++) begin
      stream.push_back(1'($urandom()));
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    while (generated < BLOCKS - 2) begin
      @(negedge clk);
      if ($urandom_range(0, 7) == 0) begin
        rx_valid = 1'b0;
      end else begin
        while (stream.size() < 66) begin
          add_block();
        end
        for (int b = 0; b < 66; b++) begin
          rx_data[b] = stream.pop_front();
        end
        rx_valid = 1'b1;
      end
    end
    rx_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (phase != 3) begin
      $display("FAIL blocklock: finished in phase %0d", phase);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS blocklock: lock at block %0d, 15 and 8+14 bad held, 16 bad lost, relock", lock_block);
    end else begin
      $display("FAIL blocklock: %0d errors", errors);
    end
    $finish;
  end

  // checks on the tested blocks
  int  tested_since_slip = 0;
  int  expected_next = -1;
  int  bad_in_window = 0;
  logic [6:0] last_slip = '0;
  logic was_locked = 1'b0;

  always @(posedge clk) begin
    if (!rst && block_valid) begin
      int m;
      m = index_of.exists(block[65:2]) ? index_of[block[65:2]] : -1;

      if (block_write) begin
        if (m < 0 || block !== sent[m]) begin
          $display("ERROR written block is not a sent block at offset %0d", dut.slip);
          errors++;
        end
        if (!was_locked) begin
          if (tested_since_slip != 63) begin
            $display("ERROR lock after %0d good headers", tested_since_slip + 1);
            errors++;
          end
          lock_block = m;
          if (phase == 0) begin
            phase = 1;
          end else if (phase == 2) begin
            phase = 3;
          end
        end else if (m != expected_next) begin
          $display("ERROR block %0d written after %0d", m, expected_next - 1);
          errors++;
        end
        expected_next = m + 1;
      end else if (was_locked) begin
        if (phase != 1 || !corrupt(m)) begin
          $display("ERROR lock lost at block %0d in phase %0d", m, phase);
          errors++;
        end else if (m - lock_block - 1 != 7 * 64 + 35) begin
          $display("ERROR lock lost at window position %0d", m - lock_block - 1);
          errors++;
        end
        phase = 2;
      end

      tested_since_slip++;
      was_locked = block_write;
    end
    if (dut.slip != last_slip) begin
      tested_since_slip = 0;
      last_slip = dut.slip;
    end
    if (block_valid && block_write !== locked) begin
      $display("ERROR locked does not follow the written blocks");
      errors++;
    end
  end

endmodule
