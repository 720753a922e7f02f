// Correlator against the reference model's correlate, member and non-member
// blocks mixed, fixed latency from R to P

`timescale 1ns/1ps

module tb_lane_correlator;
  import ral_pkg::*;

  localparam int LATENCY = LANE_XSP_DELAY - 2;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             start = 1'b0;
  logic             start_member = 1'b0;
  logic             z_valid = 1'b0;
  logic [FFT_W-1:0] z_re = '0;
  logic [FFT_W-1:0] z_im = '0;
  logic             res_valid = 1'b0;
  logic [FFT_W-1:0] res_re = '0;
  logic [FFT_W-1:0] res_im = '0;
  logic             xsp_valid;
  logic [XSP_W-1:0] xsp_re;
  logic [XSP_W-1:0] xsp_im;

  lane_correlator dut (
    .clk          (clk),
    .rst          (rst),
    .start        (start),
    .start_member (start_member),
    .z_valid      (z_valid),
    .z_re         (z_re),
    .z_im         (z_im),
    .res_valid    (res_valid),
    .res_re       (res_re),
    .res_im       (res_im),
    .xsp_valid    (xsp_valid),
    .xsp_re       (xsp_re),
    .xsp_im       (xsp_im),
    .scan_en      (1'b0)
  );

  always #0.4444 clk = !clk;

  int   errors = 0;
  int   count = 0;
  int   total = 0;
  int   cycle = 0;
  int   res_cycles [$];
  bit   res_member [$];
  logic [47:0] expected [$];

  initial begin
    int file;
    int s;
    int m;
    int zv;
    int rv;
    logic [17:0] zr;
    logic [17:0] zi;
    logic [17:0] rr;
    logic [17:0] ri;
    logic [23:0] pr;
    logic [23:0] pi;

    file = $fopen("corr_expected.txt", "r");
    while ($fscanf(file, "%h %h", pr, pi) == 2) begin
      expected.push_back({pr, pi});
    end
    $fclose(file);
    total = expected.size();

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    file = $fopen("corr_stimulus.txt", "r");
    while ($fscanf(file, "%d %d %d %h %h %d %h %h", s, m, zv, zr, zi, rv, rr, ri) == 8) begin
      @(negedge clk);
      start = 1'(s);
      start_member = 1'(m);
      z_valid = 1'(zv);
      z_re = zr;
      z_im = zi;
      res_valid = 1'(rv);
      res_re = rr;
      res_im = ri;
    end
    $fclose(file);
    @(negedge clk);
    start = 1'b0;
    z_valid = 1'b0;
    res_valid = 1'b0;
    repeat (20) @(posedge clk);
    if (count != total) begin
      $display("ERROR %0d P out of %0d", count, total);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS correlator: %0d bins of member blocks match the model, none for non-member blocks, P %0d cycles after R", total, LATENCY);
    end else begin
      $display("FAIL correlator: %0d errors", errors);
    end
    $finish;
  end

  // R cycles of member blocks, in order
  int bins_seen = 0;
  bit block_member [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && start) begin
      block_member.push_back(start_member);
    end
    if (!rst && res_valid) begin
      if (block_member[bins_seen / N]) begin
        res_cycles.push_back(cycle);
      end
      bins_seen++;
    end
    if (xsp_valid) begin
      if (count >= total || {xsp_re, xsp_im} !== expected[count]) begin
        $display("ERROR P %0d is %h %h, model %h", count, xsp_re, xsp_im, expected[count]);
        errors++;
      end
      if (cycle - res_cycles[count] != LATENCY) begin
        $display("ERROR P %0d after %0d cycles", count, cycle - res_cycles[count]);
        errors++;
      end
      count++;
    end
  end

endmodule
