// Framer membership rules against a modelled buffer head: discard to a
// marker, release without and with join, join position (a full hop sent just
// after a block start means an empty one), drop away from a marker, release
// with no marker, self-drop near full, leaving on lock loss, flush and
// overflow, no marker without lock, sts_ready, and the window fed at a start
// with zero history.

`timescale 1ns/1ps

module tb_lane_framer;
  import ral_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   read_valid = 1'b0;
  logic [64:0]            read_entry = '0;
  logic [ELASTIC_PTR_W:0] read_level = '0;
  logic                   read_flush = 1'b0;
  logic                   overflow = 1'b0;
  logic                   read_pop;
  logic                   locked = 1'b1;
  logic                   start = 1'b0;
  logic                   release_marker = 1'b0;
  logic                   join_set = 1'b0;
  logic                   drop_marker = 1'b0;
  logic [HOP_POS_W-1:0]   join_position = '0;
  logic                   fft_valid;
  logic                   fft_first;
  logic [SAMPLE_W-1:0]    fft_re;
  logic [SAMPLE_W-1:0]    fft_im;
  logic                   at_marker;
  logic                   ready;
  logic                   member;
  logic [HOP_POS_W-1:0]   hop_position;

  lane_framer dut (
    .clk            (clk),
    .rst            (rst),
    .read_valid     (read_valid),
    .read_entry     (read_entry),
    .read_level     (read_level),
    .read_flush     (read_flush),
    .overflow       (overflow),
    .read_pop       (read_pop),
    .locked         (locked),
    .start          (start),
    .release_marker (release_marker),
    .join_set       (join_set),
    .drop_marker    (drop_marker),
    .join_position  (join_position),
    .fft_valid      (fft_valid),
    .fft_first      (fft_first),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .at_marker      (at_marker),
    .ready          (ready),
    .member         (member),
    .hop_position   (hop_position),
    .scan_en        (1'b0)
  );

  always #0.44445 clk = !clk;

  // buffer head
  logic [64:0] entries [$];
  int          level_offset = 0;
  int          errors = 0;
  int          sample_number = 1;
  logic [31:0] fed [$];

  function automatic logic [64:0] data_entry();
    logic [64:0] entry;
    entry = {1'b0, 16'(sample_number + 1), 16'(-(sample_number + 1)), 16'(sample_number), 16'(-sample_number)};
    sample_number += 2;
    return entry;
  endfunction

  function automatic logic [64:0] marker_entry();
    return {1'b1, 64'd0};
  endfunction

  always @(posedge clk) begin
    if (read_pop) begin
      if (!read_valid) begin
        $display("ERROR pop with no entry");
        errors++;
      end
      void'(entries.pop_front());
    end
    if (fft_valid) begin
      fed.push_back({fft_im, fft_re});
    end
  end

  always @(negedge clk) begin
    read_valid = entries.size() > 0 && !read_flush;
    read_entry = entries.size() > 0 ? entries[0] : '0;
    read_level = (ELASTIC_PTR_W + 1)'(entries.size() + level_offset);
  end

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      $display("%t ERROR %s", $realtime, what);
      errors++;
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic join_at(int position);
    @(negedge clk);
    release_marker = 1'b1;
    join_set = 1'b1;
    join_position = HOP_POS_W'(position);
    @(negedge clk);
    release_marker = 1'b0;
    join_set = 1'b0;
  endtask

  initial begin
    settle(4);
    rst = 1'b0;

    // a lane out of the set discards up to a marker and waits there
    repeat (5) entries.push_back(data_entry());
    entries.push_back(marker_entry());
    repeat (20) entries.push_back(data_entry());
    settle(12);
    expect_true(at_marker && !member && entries.size() == 21, "non-member stops at the marker");

    // release without join pops the marker, the lane goes on discarding
    entries.push_back(marker_entry());
    pulse(release_marker);
    settle(30);
    expect_true(!member && at_marker && entries.size() == 1, "release without join");

    // drop pops the marker, and a release with no marker is ignored
    entries.push_back(data_entry());
    pulse(drop_marker);
    settle(4);
    expect_true(entries.size() == 0 && !at_marker && !member, "drop pops the marker");
    join_at(0);
    settle(2);
    expect_true(!member, "release with no marker is ignored");

    // join at hop position 5, history reads as zero
    repeat (20) entries.push_back(data_entry());
    sample_number = 1001;
    entries.delete();
    entries.push_back(marker_entry());
    repeat (20) entries.push_back(data_entry());
    settle(2);
    join_at(5);
    settle(1);
    expect_true(member, "join makes a member");
    settle(60);
    expect_true(hop_position == HOP_POS_W'(HOP) && ready, "hop fills from position 5 and reports ready");

    // block start feeds zeros then the samples taken after the join
    fed.delete();
    pulse(start);
    settle(2 * N + 4);
    expect_true(fed.size() == N, "a block feeds N samples");
    for (int i = 0; i < N; i++) begin
      logic [31:0] want;
      int number;
      number = 1001 + i - HOP - 5;
      want = (i < HOP + 5) ? 32'd0 : {16'(number), 16'(-number)};
      if (fed.size() == N && fed[i] !== want) begin
        $display("ERROR window sample %0d is %h, expected %h", i, fed[i], want);
        errors++;
      end
    end
    expect_true(member && hop_position == HOP_POS_W'(HOP), "next hop fills behind the read position");

    // a member stops at a marker, drop while not at a marker only leaves
    entries.delete();
    pulse(start);
    settle(2 * N + 4);
    entries.push_back(data_entry());
    entries.push_back(marker_entry());
    entries.push_back(data_entry());
    settle(8);
    expect_true(at_marker && member && entries.size() == 2, "member stops at the marker");
    pulse(release_marker);
    settle(6);
    expect_true(member && entries.size() == 0, "release of a member");
    entries.push_back(data_entry());
    entries.push_back(data_entry());
    pulse(drop_marker);
    settle(6);
    expect_true(!member && !ready && entries.size() == 0, "drop away from a marker leaves the set");

    // a full hop sent just after a start is an empty one
    entries.push_back(marker_entry());
    settle(2);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (3) @(negedge clk);
    join_at(HOP);
    settle(1);
    expect_true(member && hop_position == 0, "full hop just after a start joins at 0");
    pulse(drop_marker);
    settle(12);
    entries.push_back(marker_entry());
    settle(4);
    join_at(HOP);
    settle(1);
    expect_true(member && hop_position == HOP_POS_W'(HOP) && ready, "full hop long after a start joins full");

    // leaving on lock loss, flush and overflow
    locked = 1'b0;
    settle(2);
    expect_true(!member, "lock loss leaves the set");
    locked = 1'b1;
    entries.push_back(marker_entry());
    settle(4);
    join_at(0);
    settle(1);
    read_flush = 1'b1;
    settle(2);
    expect_true(!member, "flush leaves the set");
    read_flush = 1'b0;
    entries.delete();
    entries.push_back(marker_entry());
    settle(4);
    join_at(0);
    settle(1);
    pulse(overflow);
    settle(1);
    expect_true(!member, "overflow leaves the set");

    // a waiting lane drops its marker just short of full
    entries.delete();
    entries.push_back(marker_entry());
    level_offset = ELASTIC_DEPTH - 6;
    settle(6);
    expect_true(at_marker && entries.size() == 1, "waits below the fill limit");
    entries.push_back(data_entry());
    entries.push_back(marker_entry());
    settle(6);
    expect_true(at_marker && entries.size() == 1, "drops the marker at the fill limit");
    level_offset = 0;

    // without lock every entry is discarded, markers included
    locked = 1'b0;
    entries.delete();
    entries.push_back(marker_entry());
    entries.push_back(data_entry());
    entries.push_back(marker_entry());
    settle(2);
    expect_true(!at_marker, "no marker flag without lock");
    join_at(0);
    settle(4);
    expect_true(!member && entries.size() == 0, "no join without lock, markers discarded");
    locked = 1'b1;

    if (errors == 0) begin
      $display("PASS framer: membership, join position, window and fill-limit rules");
    end else begin
      $display("FAIL framer: %0d errors", errors);
    end
    $finish;
  end

endmodule
