// Deskew release, join and drop decisions and block starts

module tb_deskew;
  import ral_pkg::*;

  logic clk = 0;
  logic rst = 1;
  always #1 clk = !clk;

  logic [LANES-1:0]           lane_enable = '0;
  logic [8:0]                 deskew_cycles = 9'd110;
  logic [LANES-1:0]           sts_marker = '0;
  logic [LANES*HOP_POS_W-1:0] sts_hop_pos = '0;
  logic [LANES-1:0]           sts_ready = '0;
  logic [LANES-1:0]           sts_member = '0;
  logic [LANES-1:0]           sts_locked = '0;
  logic [LANES-1:0]           sts_overflow = '0;
  logic [LANES-1:0]           frm_release;
  logic [LANES-1:0]           frm_join;
  logic [LANES-1:0]           frm_drop;
  logic [HOP_POS_W-1:0]       frm_hop_pos;
  logic                       window_ready_lane = 1'b0;
  logic                       window_ready_free = 1'b0;
  logic                       blk_start;
  logic                       blk_lane_timing;
  logic                       capture_w0;
  logic [LANES-1:0]           joined;
  logic [31:0]                block_count;

  top_deskew u_deskew (.*);

  int errors = 0;
  longint cycle = 0;
  longint last_flag = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Lanes drop their flag three cycles after the release reaches them and
  // report membership two cycles later.
  logic [LANES-1:0] pop_pipe [3];
  logic [LANES-1:0] member_pipe [4];
  always @(posedge clk) begin
    pop_pipe[0] <= frm_release | frm_drop;
    pop_pipe[1] <= pop_pipe[0];
    pop_pipe[2] <= pop_pipe[1];
    sts_marker <= sts_marker & ~pop_pipe[2];
    member_pipe[0] <= (member_pipe[0] | (frm_release & frm_join)) & ~frm_drop;
    for (int s = 1; s < 4; s++) member_pipe[s] <= member_pipe[s-1];
    sts_member <= member_pipe[3];
  end

  // Cycle numbers are logged at the edge that ends the cycle, so a flag seen
  // in cycle c gives a release logged as c.

  // event log
  longint release_cycle [LANES];
  longint join_cycle [LANES];
  longint drop_cycle [LANES];
  longint capture_cycle;
  int     starts;
  logic [HOP_POS_W-1:0] join_pos;
  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (frm_release[i]) release_cycle[i] = cycle;
      if (frm_join[i]) join_cycle[i] = cycle;
      if (frm_drop[i]) drop_cycle[i] = cycle;
    end
    if (frm_join != '0) join_pos = frm_hop_pos;
    if (capture_w0) capture_cycle = cycle;
    if (blk_start) starts++;
  end

  task automatic clear_log();
    for (int i = 0; i < LANES; i++) begin
      release_cycle[i] = -1;
      join_cycle[i] = -1;
      drop_cycle[i] = -1;
    end
    capture_cycle = -1;
  endtask

  task automatic flag(input int lane);
    sts_marker[lane] <= 1'b1;
    last_flag = cycle + 1;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR at %0d: %s", cycle, what);
      errors++;
    end
  endtask

  longint opened;

  initial begin
    for (int s = 0; s < 3; s++) pop_pipe[s] = '0;
    for (int s = 0; s < 4; s++) member_pipe[s] = '0;
    starts = 0;
    clear_log();
    repeat (4) @(posedge clk);
    rst <= 0;
    @(posedge clk);

    // release from an empty set, flags staggered over 60 cycles
    lane_enable <= 8'h0f;
    sts_locked <= 8'h0f;
    @(posedge clk);
    flag(0);
    repeat (5) @(posedge clk);
    flag(1);
    repeat (20) @(posedge clk);
    flag(2);
    repeat (35) @(posedge clk);
    flag(3);
    repeat (12) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      check(release_cycle[i] == last_flag && join_cycle[i] == last_flag, $sformatf("lane %0d released at %0d, last flag at %0d", i, release_cycle[i], last_flag));
    end
    check(capture_cycle == last_flag, "capture_w0 with the release from an empty set");
    check(joined == 8'h0f && join_pos == '0, "joined set 0-3, hop position 0");

    // block start: members ready, main window ready, then the spacing
    sts_ready <= 8'h0f;
    window_ready_lane <= 1'b1;
    repeat (3) @(posedge clk);
    check(starts == 1 && blk_lane_timing, "a lane-timed block starts once members are ready");
    repeat (20) @(posedge clk);
    check(starts == 1, "no second start before MIN_START_SPACING");
    repeat (MIN_START_SPACING) @(posedge clk);
    check(starts == 2, "second start after MIN_START_SPACING");
    sts_ready <= 8'h00;
    repeat (MIN_START_SPACING) @(posedge clk);
    check(starts == 2, "no start while members are not ready");

    // lane 4 waits at a marker too early for the running set and is dropped
    clear_log();
    lane_enable <= 8'h1f;
    sts_locked <= 8'h1f;
    for (int i = 0; i < 4; i++) sts_hop_pos[i*HOP_POS_W +: HOP_POS_W] <= HOP_POS_W'(5);
    @(posedge clk);
    flag(4);
    repeat (115) @(posedge clk);
    check(drop_cycle[4] == last_flag + 111 && release_cycle[4] == -1, $sformatf("early waiting lane dropped after DESKEW_CYCLES, at %0d", drop_cycle[4]));

    // a joined lane never flags: the window runs out, lane 3 is dropped and a
    // waiting lane that flagged in the window joins at the joined lanes' position
    clear_log();
    repeat (10) @(posedge clk);
    flag(0);
    opened = cycle + 1;
    repeat (10) @(posedge clk);
    flag(4);
    repeat (10) @(posedge clk);
    flag(1);
    flag(2);
    repeat (120) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      check(release_cycle[i] == opened + 110, $sformatf("lane %0d released at window end, %0d", i, release_cycle[i]));
    end
    check(join_cycle[4] == opened + 110 && join_pos == HOP_POS_W'(5), "waiting lane 4 joins at the reported hop position");
    check(drop_cycle[3] == opened + 110, "silent joined lane 3 dropped at the release");
    check(joined == 8'h17, "joined set after the window");
    check(capture_cycle == -1, "no W0 capture when J was not empty");

    // LANE_ENABLE clears a member
    clear_log();
    lane_enable <= 8'h13;
    repeat (3) @(posedge clk);
    check(drop_cycle[2] != -1 && joined == 8'h13, "disabled member leaves J at once");

    // lock loss
    clear_log();
    sts_locked <= 8'h1d;
    repeat (3) @(posedge clk);
    check(drop_cycle[1] != -1 && joined == 8'h11, "member without lock leaves J");

    $display("%s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
