// Deskew window against the waiting lanes' own marker drop and the members'
// elastic buffers

module tb_deskew_window;
  import ral_pkg::*;

  logic clk = 0;
  logic rst = 1;
  always #1 clk = !clk;

  logic [LANES-1:0]           lane_enable = '0;
  logic [8:0]                 deskew_cycles = 9'd120;
  logic [LANES-1:0]           sts_marker;
  logic [LANES*HOP_POS_W-1:0] sts_hop_pos = '0;
  logic [LANES-1:0]           sts_ready = '0;
  logic [LANES-1:0]           sts_member;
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

  // lane timing in core cycles
  localparam real ENTRY_CYCLES = 2.0 * 1125.0 / 245.76;
  localparam int  MARKER_ENTRIES = 350;
  localparam int  RUN_CYCLES = 60_000;
  localparam int  FIRST_MARKER = 500;
  localparam int  OUTLIER = 5;
  localparam logic [LANES-1:0] ALIGNED = ~(LANES'(1) << OUTLIER);

  // Held members
  // The markers are 1,498 data blocks apart, 374 blocks at N = 16, so that the
  // start held by a 225-cycle window is paid back at 0.62 cycles a block
  // before the next marker.
  localparam real FAST_ENTRY_CYCLES = ENTRY_CYCLES / 1.0001;
  localparam int  HELD_MARKER_ENTRIES = 1_498;
  localparam int  HELD_MARKERS = 6;
  localparam int  ENABLE_DELAY = 2_000;
  localparam int  UNALIGNED = 4;
  localparam logic [LANES-1:0] HELD_MEMBERS = ~(LANES'(1) << UNALIGNED);
  localparam real MEMBER_LEADS [LANES] = '{21.0, 15.4, 15.0, 12.4, 0.0, 6.6, 6.2, 19.0};

  int marker_period;
  int marker_phase [LANES];
  int drop_after;

  longint cycle = 0;
  longint case_start = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Lane model
  // Each lane registers frm_* at its input and sts_* at its output, as
  // ral_lane does. A waiting lane stopped at a marker pops it on its own
  // drop_after cycles after it stopped, when its reader would see
  // ELASTIC_DEPTH - 4 entries. A member holds its marker until released.
  logic [LANES-1:0] at_marker;
  logic [LANES-1:0] member;
  logic [LANES-1:0] release_in;
  logic [LANES-1:0] join_in;
  logic [LANES-1:0] drop_in;
  longint           stop_cycle [LANES];
  logic [LANES-1:0] marker_due;
  logic [LANES-1:0] self_drop;
  logic [LANES-1:0] pop;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      marker_due[i] = cycle >= case_start + marker_phase[i] && (cycle - case_start - marker_phase[i]) % marker_period == 0;
      self_drop[i] = at_marker[i] && !member[i] && (cycle - stop_cycle[i] >= drop_after);
      pop[i] = at_marker[i] && (release_in[i] || drop_in[i] || self_drop[i]);
    end
  end

  // Member occupancy
  // A member stops at its marker holding its lead over the latest member
  // (lead / 2 entries) and, at worst, a full hop. Its writer goes on at
  // +100 ppm until the marker pops. Only the held-members case checks it.
  bit               hold_check = 1'b0;
  real              member_lead [LANES];
  real              occupancy [LANES];
  logic [LANES-1:0] overflow;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      occupancy[i] = member_lead[i] / 2.0 + real'(N / 4) + real'(cycle - stop_cycle[i]) / FAST_ENTRY_CYCLES;
      overflow[i] = hold_check && member[i] && at_marker[i] && occupancy[i] > real'(ELASTIC_DEPTH);
    end
  end

  // event counts of one case
  int     errors = 0;
  int     case_errors;
  int     own_drops [LANES];
  int     joins [LANES];
  int     member_drops [LANES];
  int     markers [LANES];
  longint first_join [LANES];
  longint first_stop;
  longint first_release;
  int     overflows [LANES];
  int     member_releases [LANES];
  int     top_drops [LANES];
  longint longest_stop;

  always @(posedge clk) begin
    if (rst) begin
      at_marker <= '0;
      member <= '0;
      release_in <= '0;
      join_in <= '0;
      drop_in <= '0;
      sts_marker <= '0;
      sts_member <= '0;
      sts_overflow <= '0;
    end else begin
      release_in <= frm_release;
      join_in <= frm_join;
      drop_in <= frm_drop;
      sts_marker <= at_marker;
      sts_member <= member;
      sts_overflow <= overflow;
      for (int i = 0; i < LANES; i++) begin
        // An overflow flushes the buffer, and the marker with it.
        if (overflow[i]) begin
          at_marker[i] <= 1'b0;
          overflows[i]++;
          $display("ERROR at %0d: lane %0d overflows with %.2f entries, %0d cycles after it stopped at its marker",
                   cycle, i, occupancy[i], cycle - stop_cycle[i]);
          case_errors++;
        end else if (pop[i]) begin
          at_marker[i] <= 1'b0;
          if (!release_in[i] && !drop_in[i]) own_drops[i]++;
          if (release_in[i] && member[i]) member_releases[i]++;
          if (drop_in[i] && !member[i]) top_drops[i]++;
          if (release_in[i] && cycle - stop_cycle[i] > longest_stop) longest_stop = cycle - stop_cycle[i];
        end else if (marker_due[i] && !at_marker[i]) begin
          at_marker[i] <= 1'b1;
          stop_cycle[i] = cycle + 1;
          if (first_stop < 0) first_stop = cycle + 1;
        end
        if (marker_due[i]) markers[i]++;
        if (marker_due[i] && at_marker[i] && !pop[i]) begin
          $display("ERROR at %0d: lane %0d gets a marker while it waits at one", cycle, i);
          case_errors++;
        end

        if (drop_in[i] || overflow[i]) begin
          member[i] <= 1'b0;
        end else if (at_marker[i] && release_in[i] && join_in[i]) begin
          member[i] <= 1'b1;
        end

        if (frm_join[i]) begin
          joins[i]++;
          if (first_join[i] < 0) first_join[i] = cycle;
        end
        if (frm_drop[i] && joined[i]) member_drops[i]++;
      end
      if (frm_release != '0 && first_release < 0) first_release = cycle;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR at %0d: %s", cycle, what);
      case_errors++;
    end
  endtask

  // One case: reset, then every lane locked and enabled with J empty. The
  // aligned lanes carry their markers at the same positions and the outlier
  // half a marker period away, after them or before them.
  task automatic run_case(input int window, input int drop, input bit outlier_first, input string profile);
    logic [LANES-1:0] expected;
    int    outlier_phase;
    string order;
    string release_delay;

    rst <= 1'b1;
    lane_enable <= '0;
    sts_locked <= '0;
    deskew_cycles <= 9'(window);
    drop_after = drop;
    marker_period = int'(MARKER_ENTRIES * ENTRY_CYCLES);
    outlier_phase = outlier_first ? FIRST_MARKER : FIRST_MARKER + marker_period / 2;
    for (int i = 0; i < LANES; i++) begin
      marker_phase[i] = i == OUTLIER ? outlier_phase : FIRST_MARKER + (outlier_first ? marker_period / 2 : 0);
      own_drops[i] = 0;
      joins[i] = 0;
      member_drops[i] = 0;
      markers[i] = 0;
      first_join[i] = -1;
    end
    first_stop = -1;
    first_release = -1;
    case_errors = 0;
    repeat (4) @(posedge clk);
    case_start = cycle;
    rst <= 1'b0;
    lane_enable <= '1;
    sts_locked <= '1;
    repeat (RUN_CYCLES) @(posedge clk);

    // The first lanes to stop join at that marker and stay members. The
    // others stay out, and every flag ends by the top's release or drop.
    expected = outlier_first ? ~ALIGNED : ALIGNED;
    order = outlier_first ? "outlier first" : "aligned first";
    check(joined == expected, $sformatf("DESKEW_CYCLES %0d, %s, %s: joined %02x, expected %02x",
                                        window, profile, order, joined, expected));
    // The window opens a cycle after the stop, and frm_release is registered.
    release_delay = first_release < 0 ? "none" : $sformatf("%0d", first_release - first_stop);
    check(first_release >= 0 && first_release - first_stop <= window + 2,
          $sformatf("DESKEW_CYCLES %0d: first release %s cycles after the first lane stopped", window, release_delay));
    for (int i = 0; i < LANES; i++) begin
      if (expected[i]) begin
        check(joins[i] == 1 && first_join[i] >= 0 && first_join[i] < first_stop + marker_period / 2,
              $sformatf("lane %0d: %0d joins, first at %0d", i, joins[i], first_join[i]));
        check(member_drops[i] == 0, $sformatf("lane %0d dropped as a member %0d times", i, member_drops[i]));
      end else begin
        check(joins[i] == 0, $sformatf("lane %0d joined %0d times", i, joins[i]));
      end
      check(own_drops[i] == 0, $sformatf("lane %0d dropped %0d of %0d markers on its own", i, own_drops[i], markers[i]));
    end
    $display("%s DESKEW_CYCLES %0d, %s, own drop after %0d cycles, %s: joined %02x, first release %s cycles after the first stop",
             case_errors == 0 ? "ok  " : "FAIL", window, profile, drop, order, joined, release_delay);
    errors += case_errors;
  endtask

  // Held members: J forms from the aligned lanes with the unaligned lane
  // disabled, which is enabled ENABLE_DELAY cycles later with its markers half
  // a marker period away. From then on it holds every release of J for the
  // whole window, and the members write on behind their markers.
  task automatic run_member_hold(input int window, input real greatest_lead, input int drop);
    longint formed;
    longint finish;
    real    peak;
    int     overflow_count;

    rst <= 1'b1;
    lane_enable <= '0;
    sts_locked <= '0;
    deskew_cycles <= 9'(window);
    drop_after = drop;
    marker_period = int'(HELD_MARKER_ENTRIES * ENTRY_CYCLES);
    for (int i = 0; i < LANES; i++) begin
      marker_phase[i] = i == UNALIGNED ? FIRST_MARKER + marker_period / 2 : FIRST_MARKER;
      member_lead[i] = i == 0 ? greatest_lead : MEMBER_LEADS[i];
      own_drops[i] = 0;
      joins[i] = 0;
      member_drops[i] = 0;
      markers[i] = 0;
      first_join[i] = -1;
      overflows[i] = 0;
      member_releases[i] = 0;
      top_drops[i] = 0;
    end
    first_stop = -1;
    first_release = -1;
    longest_stop = 0;
    case_errors = 0;
    hold_check = 1'b1;
    repeat (4) @(posedge clk);
    case_start = cycle;
    rst <= 1'b0;
    lane_enable <= HELD_MEMBERS;
    sts_locked <= '1;

    // J forms at the first marker
    while (joined != HELD_MEMBERS && cycle < case_start + FIRST_MARKER + marker_period / 2) @(posedge clk);
    formed = cycle;
    repeat (ENABLE_DELAY) @(posedge clk);
    lane_enable <= '1;

    finish = case_start + FIRST_MARKER + HELD_MARKERS * marker_period + 1_000;
    while (cycle < finish) @(posedge clk);

    // The members go on at every marker and the unaligned lane is aged out
    // at each of its own.
    check(joined == HELD_MEMBERS, $sformatf("DESKEW_CYCLES %0d, members held: joined %02x, expected %02x",
                                            window, joined, HELD_MEMBERS));
    for (int i = 0; i < LANES; i++) begin
      if (HELD_MEMBERS[i]) begin
        check(joins[i] == 1 && first_join[i] >= 0 && first_join[i] <= formed,
              $sformatf("lane %0d: %0d joins, first at %0d", i, joins[i], first_join[i]));
        check(member_drops[i] == 0, $sformatf("lane %0d dropped as a member %0d times", i, member_drops[i]));
        check(member_releases[i] == markers[i] - 1 && member_releases[i] >= HELD_MARKERS,
              $sformatf("lane %0d released as a member at %0d of %0d markers", i, member_releases[i], markers[i]));
      end else begin
        check(joins[i] == 0, $sformatf("lane %0d joined %0d times", i, joins[i]));
        check(top_drops[i] == markers[i] && markers[i] >= HELD_MARKERS,
              $sformatf("lane %0d aged out at %0d of %0d markers", i, top_drops[i], markers[i]));
      end
      check(own_drops[i] == 0, $sformatf("lane %0d dropped %0d of %0d markers on its own", i, own_drops[i], markers[i]));
    end

    overflow_count = 0;
    foreach (overflows[i]) overflow_count += overflows[i];
    peak = greatest_lead / 2.0 + real'(N / 4) + real'(longest_stop) / FAST_ENTRY_CYCLES;
    $display("%s DESKEW_CYCLES %0d, members held, lead up to %.1f samples: joined %02x, %0d overflows, stops up to %0d cycles (%.1f entries at that lead), lane %0d aged out at %0d of %0d markers",
             case_errors == 0 ? "ok  " : "FAIL", window, greatest_lead, joined, overflow_count, longest_stop, peak,
             UNALIGNED, top_drops[UNALIGNED], markers[UNALIGNED]);
    hold_check = 1'b0;
    errors += case_errors;
  endtask

  // Self-drop delays from the stop at a marker: the paced one takes the
  // ELASTIC_DEPTH - 5 entries after the marker at the sample rate, and the
  // early one counts an entry brought forward by an idle slot and two cycles
  // of pointer synchronization.
  int windows [6] = '{120, 180, 256, 300, 400, 511};
  int held_windows [7] = '{247, 120, 180, 256, 300, 400, 511};
  int paced;
  int early;

  initial begin
    paced = int'($ceil((ELASTIC_DEPTH - 5) * ENTRY_CYCLES));
    early = int'($floor((ELASTIC_DEPTH - 6) * ENTRY_CYCLES)) - 2;
    $display("N = %0d, ELASTIC_DEPTH = %0d, own drop after %0d (paced) or %0d (early) cycles",
             N, ELASTIC_DEPTH, paced, early);
    foreach (windows[w]) begin
      run_case(windows[w], paced, 1'b0, "paced");
      run_case(windows[w], early, 1'b0, "early");
      run_case(windows[w], early, 1'b1, "early");
    end
    foreach (held_windows[w]) begin
      run_member_hold(held_windows[w], 21.0, early);
      run_member_hold(held_windows[w], 24.0, early);
    end
    $display("%s tb_deskew_window: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    if (errors != 0) $fatal(1, "tb_deskew_window failed");
    $finish;
  end

endmodule
