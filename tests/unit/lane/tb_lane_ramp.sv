// Ramp against the reference model's ramp_bin, with shadow writes at the
// block boundary and the fixed pipeline latency

`timescale 1ns/1ps

module tb_lane_ramp;
  import ral_pkg::*;

  localparam int Y_LATENCY = LANE_Y_LATENCY - LANE_RAMP_ENTRY - 1;
  localparam int Z_LATENCY = 19;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_first = 1'b0;
  logic [FFT_W-1:0] in_re = '0;
  logic [FFT_W-1:0] in_im = '0;
  logic             param_write = 1'b0;
  logic [1:0]       param_select = '0;
  logic [31:0]      param_data = '0;
  logic             z_valid;
  logic [FFT_W-1:0] z_re;
  logic [FFT_W-1:0] z_im;
  logic             y_valid;
  logic [FFT_W-1:0] y_re;
  logic [FFT_W-1:0] y_im;

  lane_ramp dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_re        (in_re),
    .in_im        (in_im),
    .param_write  (param_write),
    .param_select (param_select),
    .param_data   (param_data),
    .z_valid      (z_valid),
    .z_re         (z_re),
    .z_im         (z_im),
    .y_valid      (y_valid),
    .y_re         (y_re),
    .y_im         (y_im),
    .scan_en      (1'b0)
  );

  always #0.4444 clk = !clk;

  int   errors = 0;
  int   z_count = 0;
  int   y_count = 0;
  int   total = 0;
  int   cycle = 0;
  int   valid_cycles [$];
  logic [71:0] expected [$];

  initial begin
    int file;
    int valid;
    int first;
    int write;
    int select;
    logic [17:0] re;
    logic [17:0] im;
    logic [31:0] data;
    logic [17:0] zr;
    logic [17:0] zi;
    logic [17:0] yr;
    logic [17:0] yi;

    file = $fopen("ramp_expected.txt", "r");
    while ($fscanf(file, "%h %h %h %h", zr, zi, yr, yi) == 4) begin
      expected.push_back({zr, zi, yr, yi});
    end
    $fclose(file);
    total = expected.size();

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    file = $fopen("ramp_stimulus.txt", "r");
    while ($fscanf(file, "%d %d %h %h %d %d %h", valid, first, re, im, write, select, data) == 7) begin
      @(negedge clk);
      in_valid = 1'(valid);
      in_first = 1'(first);
      in_re = re;
      in_im = im;
      param_write = 1'(write);
      param_select = 2'(select);
      param_data = data;
    end
    $fclose(file);
    @(negedge clk);
    in_valid = 1'b0;
    param_write = 1'b0;
    repeat (30) @(posedge clk);
    if (z_count != total || y_count != total) begin
      $display("ERROR %0d Z and %0d Y out of %0d bins", z_count, y_count, total);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ramp: %0d bins match the model, Z after %0d and Y after %0d cycles", total, Z_LATENCY, Y_LATENCY);
    end else begin
      $display("FAIL ramp: %0d errors", errors);
    end
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && in_valid) begin
      valid_cycles.push_back(cycle);
    end
    if (z_valid) begin
      if (z_count >= total || {z_re, z_im} !== expected[z_count][71:36]) begin
        $display("ERROR Z of bin %0d is %h %h, model %h", z_count, z_re, z_im, expected[z_count][71:36]);
        errors++;
      end
      if (cycle - valid_cycles[z_count] != Z_LATENCY) begin
        $display("ERROR Z of bin %0d after %0d cycles", z_count, cycle - valid_cycles[z_count]);
        errors++;
      end
      z_count++;
    end
    if (y_valid) begin
      if (y_count >= total || {y_re, y_im} !== expected[y_count][35:0]) begin
        $display("ERROR Y of bin %0d is %h %h, model %h", y_count, y_re, y_im, expected[y_count][35:0]);
        errors++;
      end
      if (cycle - valid_cycles[y_count] != Y_LATENCY) begin
        $display("ERROR Y of bin %0d after %0d cycles", y_count, cycle - valid_cycles[y_count]);
        errors++;
      end
      y_count++;
    end
  end

endmodule
