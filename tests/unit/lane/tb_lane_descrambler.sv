// Descrambler against the reference model's 64b/66b helpers

module tb_lane_descrambler;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        block_valid = 1'b0;
  logic        block_write = 1'b0;
  logic [65:0] block = '0;
  logic        entry_valid;
  logic [64:0] entry;

  lane_descrambler dut (
    .clk         (clk),
    .rst         (rst),
    .block_valid (block_valid),
    .block_write (block_write),
    .block       (block),
    .entry_valid (entry_valid),
    .entry       (entry)
  );

  always #4 clk = !clk;

  logic [65:0] blocks [400];
  logic [64:0] entries [400];
  int          received = 0;
  int          errors = 0;

  initial begin
    $readmemh("blocks.hex", blocks);
    $readmemh("entries.hex", entries);
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      while ($urandom_range(0, 3) == 0) begin
        block_valid = 1'b0;
        block_write = 1'b0;
        @(negedge clk);
      end
      block_valid = 1'b1;
      block_write = 1'b1;
      block = blocks[i];
    end
    @(negedge clk);
    block_valid = 1'b0;
    block_write = 1'b0;
    repeat (4) @(posedge clk);
    if (received != 400) begin
      $display("ERROR %0d entries out of 400", received);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS descrambler: 400 blocks with markers match the model");
    end else begin
      $display("FAIL descrambler: %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    if (entry_valid) begin
      if (entry !== entries[received]) begin
        $display("ERROR entry %0d is %h, model %h", received, entry, entries[received]);
        errors++;
      end
      received++;
    end
  end

endmodule
