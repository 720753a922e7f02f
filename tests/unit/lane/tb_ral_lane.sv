// Whole lane driven as the top drives it: lock on a shifted word stream,
// join at a marker, blocks at the shortest spacing, free-running blocks while
// the lane is out of the set and joins again after leaving it. Scenario 1
// leaves by a lane reset in mid-traffic. Scenario 2 joins first at hop
// position 5, is dropped at a marker, and loses lock on bad headers.
// Every port event is logged with its core cycle; check_lane.py compares the
// spectra and correlations with the reference model and checks the timing.

`timescale 1ns/1ps

module tb_ral_lane;
  import ral_pkg::*;

  localparam int WORDS = 1500;
  localparam int RES_DELAY = 6;

  logic                 rclk = 1'b0;
  logic                 rrst_n = 1'b0;
  logic [65:0]          rx_data = '0;
  logic                 rx_valid = 1'b0;
  logic                 core_clk = 1'b0;
  logic                 core_rst = 1'b1;
  logic                 frm_start = 1'b0;
  logic                 frm_release = 1'b0;
  logic                 frm_join = 1'b0;
  logic                 frm_drop = 1'b0;
  logic [HOP_POS_W-1:0] frm_hop_pos = '0;
  logic                 ramp_wr = 1'b0;
  logic [1:0]           ramp_sel = '0;
  logic [31:0]          ramp_data = '0;
  logic                 res_valid = 1'b0;
  logic [FFT_W-1:0]     res_re = '0;
  logic [FFT_W-1:0]     res_im = '0;
  logic                 spec_valid;
  logic [FFT_W-1:0]     spec_re;
  logic [FFT_W-1:0]     spec_im;
  logic                 xsp_valid;
  logic [XSP_W-1:0]     xsp_re;
  logic [XSP_W-1:0]     xsp_im;
  logic                 sts_marker;
  logic                 sts_ready;
  logic                 sts_member;
  logic                 sts_locked;
  logic                 sts_overflow;
  logic [HOP_POS_W-1:0] sts_hop_pos;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  ral_lane dut (
    .rclk         (rclk),
    .rrst_n       (rrst_n),
    .rx_data      (rx_data),
    .rx_valid     (rx_valid),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .frm_start    (frm_start),
    .frm_release  (frm_release),
    .frm_join     (frm_join),
    .frm_drop     (frm_drop),
    .frm_hop_pos  (frm_hop_pos),
    .ramp_wr      (ramp_wr),
    .ramp_sel     (ramp_sel),
    .ramp_data    (ramp_data),
    .res_valid    (res_valid),
    .res_re       (res_re),
    .res_im       (res_im),
    .spec_valid   (spec_valid),
    .spec_re      (spec_re),
    .spec_im      (spec_im),
    .xsp_valid    (xsp_valid),
    .xsp_re       (xsp_re),
    .xsp_im       (xsp_im),
    .sts_marker   (sts_marker),
    .sts_ready    (sts_ready),
    .sts_member   (sts_member),
    .sts_locked   (sts_locked),
    .sts_overflow (sts_overflow),
    .sts_hop_pos  (sts_hop_pos),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #3.9995 rclk = !rclk;
  always #0.44445 core_clk = !core_clk;

  int log_file;
  int cycle = 0;
  int errors = 0;

  // SerDes words, an idle slot in every 61
  logic [65:0] words [WORDS];
  int word_index = 0;
  int slot = 0;

  initial begin
    $readmemh("rx_words.hex", words);
  end

  always @(posedge rclk) begin
    slot <= slot + 1;
    if (slot % 61 == 60 || word_index >= WORDS) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= 1'b1;
      rx_data <= words[word_index];
      word_index <= word_index + 1;
    end
  end

  // the top's side of the lane port
  int  holdoff = 0;
  int  last_start = -1000;
  int  blocks = 0;
  int  member_blocks = 0;
  int  lane_resets = 0;
  int  res_schedule [int];
  int  param_plan = 0;
  int  scenario = 1;
  int  joins = 0;
  int  member_markers = 0;

  initial begin
    void'($value$plusargs("scenario=%d", scenario));
  end

  task automatic write_param(int select, logic [31:0] value, int at);
    ramp_wr <= 1'b1;
    ramp_sel <= 2'(select);
    ramp_data <= value;
    $fdisplay(log_file, "param %0d %0d %h", at, select, value);
  endtask

  always @(posedge core_clk) begin
    int c;
    int next;
    c = cycle;
    next = c + 1;
    cycle <= cycle + 1;

    frm_start <= 1'b0;
    frm_release <= 1'b0;
    frm_join <= 1'b0;
    frm_drop <= 1'b0;
    frm_hop_pos <= '0;
    ramp_wr <= 1'b0;
    res_valid <= 1'b0;
    res_re <= '0;
    res_im <= '0;

    if (!core_rst) begin
      // outputs during cycle c
      if (spec_valid) begin
        $fdisplay(log_file, "spec %0d %h %h", c, spec_re, spec_im);
      end else if (spec_re != '0 || spec_im != '0) begin
        $display("ERROR spec data without spec_valid in cycle %0d", c);
        errors++;
      end
      if (xsp_valid) begin
        $fdisplay(log_file, "xsp %0d %h %h", c, xsp_re, xsp_im);
      end else if (xsp_re != '0 || xsp_im != '0) begin
        $display("ERROR xsp data without xsp_valid in cycle %0d", c);
        errors++;
      end
      if (sts_overflow) begin
        $fdisplay(log_file, "overflow %0d", c);
      end
      if (sts_ready && !sts_member) begin
        $display("ERROR sts_ready without sts_member in cycle %0d", c);
        errors++;
      end

      // parameters before the first block
      if (c == 100) begin
        write_param(0, {16'(-7000), 16'(12000)}, next);
      end else if (c == 102) begin
        write_param(1, 32'h12345678, next);
      end else if (c == 104) begin
        write_param(2, 32'h01234567, next);
      end

      // release at a marker, join when out of the set
      if (holdoff > 0) begin
        holdoff--;
      end else if (sts_marker && sts_locked) begin
        holdoff = 8;
        if (sts_member) begin
          member_markers++;
        end
        if (scenario == 2 && sts_member && joins == 1 && member_markers == 3) begin
          frm_drop <= 1'b1;
          $fdisplay(log_file, "drop %0d", next);
        end else begin
          logic [HOP_POS_W-1:0] position;
          position = (scenario == 2 && joins == 0) ? HOP_POS_W'(5) : '0;
          frm_release <= 1'b1;
          frm_join <= !sts_member;
          if (!sts_member) begin
            frm_hop_pos <= position;
            joins++;
          end
          $fdisplay(log_file, "release %0d %0d %0d", next, !sts_member, sts_member ? 0 : position);
        end
      end

      // block starts, lane timing while a member, free-running otherwise
      if (next - last_start >= MIN_START_SPACING && ((sts_member && sts_ready) || (!sts_member && next - last_start >= 74))) begin
        frm_start <= 1'b1;
        last_start = next;
        blocks++;
        if (sts_member) begin
          member_blocks++;
        end
        $fdisplay(log_file, "start %0d", next);
        for (int p = 0; p < N; p++) begin
          res_schedule[next + LANE_Y_LATENCY + RES_DELAY + 2 * p] = 1;
        end
        // one write that still counts for this block, one that is too late
        if (member_blocks == 5) begin
          param_plan = next + LANE_RAMP_ENTRY - 1;
        end else if (member_blocks == 8) begin
          param_plan = next + LANE_RAMP_ENTRY;
        end
      end

      if (param_plan != 0 && next == param_plan) begin
        write_param(1, $urandom(), next);
        param_plan = 0;
      end

      // residual for every block
      if (res_schedule.exists(next)) begin
        logic [FFT_W-1:0] value_re;
        logic [FFT_W-1:0] value_im;
        value_re = FFT_W'($urandom());
        value_im = FFT_W'($urandom());
        res_valid <= 1'b1;
        res_re <= value_re;
        res_im <= value_im;
        res_schedule.delete(next);
        $fdisplay(log_file, "res %0d %h %h", next, value_re, value_im);
      end

    end
  end

  initial begin
    log_file = $fopen("lane_events.txt", "w");
    repeat (4) @(posedge rclk);
    rrst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    core_rst <= 1'b0;

    // lane reset in mid-traffic once the lane has run a few blocks
    if (scenario == 1) begin
      wait (member_blocks == 12);
      repeat (30) @(posedge core_clk);
      @(negedge rclk);
      rrst_n = 1'b0;
      $fdisplay(log_file, "lane_reset %0d", cycle);
      repeat (4) @(posedge rclk);
      rrst_n = 1'b1;
      lane_resets++;
    end

    fork
      begin
        int target;
        wait (member_blocks >= 24 && joins >= scenario + 1 && sts_member);
        target = member_blocks + 4;
        wait (member_blocks >= target);
      end
      begin
        repeat (30000) @(posedge core_clk);
        $display("ERROR timeout with %0d member blocks", member_blocks);
        errors++;
      end
    join_any
    repeat (LANE_Y_LATENCY + 2 * N + 40) @(posedge core_clk);
    $fdisplay(log_file, "end %0d %0d", cycle, errors);
    $fclose(log_file);
    $display("tb_ral_lane: %0d blocks, %0d as member, %0d lane reset, %0d errors", blocks, member_blocks, lane_resets, errors);
    $finish;
  end

endmodule
