// Checks the project's models of the two SRAM macros through their wrappers:
// one-cycle read, a write replaces the word, and neither a write nor an idle
// cycle changes the read data.

`timescale 1ns / 1ps

module tb_sram_models;

  logic         clk = 1'b0;
  logic         narrow_enable = 1'b0;
  logic         narrow_write = 1'b0;
  logic [7:0]   narrow_address = '0;
  logic [63:0]  narrow_write_data = '0;
  logic [63:0]  narrow_read_data;
  logic         wide_enable = 1'b0;
  logic         wide_write = 1'b0;
  logic [5:0]   wide_address = '0;
  logic [255:0] wide_write_data = '0;
  logic [255:0] wide_read_data;
  int           errors = 0;

  ral_sram_256x64 u_narrow (
    .clk        (clk),
    .enable     (narrow_enable),
    .write      (narrow_write),
    .address    (narrow_address),
    .write_data (narrow_write_data),
    .read_data  (narrow_read_data)
  );

  ral_sram_64x256 u_wide (
    .clk        (clk),
    .enable     (wide_enable),
    .write      (wide_write),
    .address    (wide_address),
    .write_data (wide_write_data),
    .read_data  (wide_read_data)
  );

  always #0.5 clk = !clk;

  task automatic cycle_both(input logic enable, input logic write, input int address, input logic [255:0] data);
    @(negedge clk);
    narrow_enable = enable;
    narrow_write = write;
    narrow_address = 8'(address);
    narrow_write_data = data[63:0];
    wide_enable = enable;
    wide_write = write;
    wide_address = 6'(address);
    wide_write_data = data;
  endtask

  task automatic expect_both(input logic [255:0] data, input string what);
    @(negedge clk);
    if (narrow_read_data !== data[63:0]) begin
      $display("FAIL 256x64 %s: %h", what, narrow_read_data);
      errors++;
    end
    if (wide_read_data !== data) begin
      $display("FAIL 64x256 %s: %h", what, wide_read_data);
      errors++;
    end
  endtask

  logic [255:0] first;
  logic [255:0] second;

  initial begin
    first = {4{64'h0123_4567_89AB_CDEF}};
    second = {4{64'hF0F0_0F0F_5555_AAAA}};

    // write, read back one cycle later
    cycle_both(1'b1, 1'b1, 5, first);
    cycle_both(1'b1, 1'b0, 5, '0);
    #0.6;
    if (narrow_read_data !== first[63:0] || wide_read_data !== first) begin
      $display("FAIL read after one cycle");
      errors++;
    end

    // a write to another word leaves the read data
    cycle_both(1'b1, 1'b1, 9, second);
    expect_both(first, "after a write cycle");

    // an idle cycle leaves the read data
    cycle_both(1'b0, 1'b0, 9, '0);
    expect_both(first, "after an idle cycle");

    // a write replaces the word
    cycle_both(1'b1, 1'b1, 5, second);
    cycle_both(1'b1, 1'b0, 5, '0);
    expect_both(second, "after overwrite");

    cycle_both(1'b0, 1'b0, 0, '0);
    repeat (2) @(negedge clk);
    if (errors == 0) begin
      $display("tb_sram_models: PASS");
    end else begin
      $display("tb_sram_models: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
