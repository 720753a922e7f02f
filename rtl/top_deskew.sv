// Deskew and block start. We keep the joined set J and, at each alignment
// marker, wait up to DESKEW_CYCLES (capped) for the flags of every joined and
// waiting lane, then release, join or drop each lane from one central
// register. Block starts are issued when every member holds a full
// hop, the main window is ready and MIN_START_SPACING cycles have passed since
// the last start.

module top_deskew
  import ral_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // registers
  input  logic [LANES-1:0]           lane_enable,
  input  logic [8:0]                 deskew_cycles,

  // lane status; markers and hop positions come straight from the lane flops
  input  logic [LANES-1:0]           sts_marker,
  input  logic [LANES*HOP_POS_W-1:0] sts_hop_pos,
  input  logic [LANES-1:0]           sts_ready,
  input  logic [LANES-1:0]           sts_member,
  input  logic [LANES-1:0]           sts_locked,
  input  logic [LANES-1:0]           sts_overflow,

  // central register to the lanes
  output logic [LANES-1:0]           frm_release,
  output logic [LANES-1:0]           frm_join,
  output logic [LANES-1:0]           frm_drop,
  output logic [HOP_POS_W-1:0]       frm_hop_pos,

  // block timing
  input  logic                       window_ready_lane,
  input  logic                       window_ready_free,
  output logic                       blk_start,
  output logic                       blk_lane_timing,
  output logic                       capture_w0,
  output logic [LANES-1:0]           joined,
  output logic [31:0]                block_count
);

  localparam int IGNORE_CYCLES = 8;
  localparam int SPACING_W = $clog2(MIN_START_SPACING + 1);

  // Deskew window caps
  // A waiting lane pops its marker on its own once its reader sees
  // ELASTIC_DEPTH - 4 entries, as early as ELASTIC_DEPTH - 6 entries of 9.154
  // cycles (two samples at +100 ppm) after its flag, less two cycles of
  // pointer synchronization. A longer window would end with no flag left to
  // release, so it is capped with room for the three cycles to the lane's pop
  // and for IGNORE_CYCLES: 225 cycles at a depth of 32, no cap at 64.
  localparam int ENTRY_MILLICYCLES = 9154;
  localparam int WINDOW_LIMIT = (ELASTIC_DEPTH - 6) * ENTRY_MILLICYCLES / 1000 - 2 - 3 - IGNORE_CYCLES;
  localparam int WINDOW_MAX = (WINDOW_LIMIT < 511) ? WINDOW_LIMIT : 511;

  // While J runs, the members flag together, paced by the latest one, and
  // hold their markers until the release. The earliest member then holds its
  // lead of up to 24 samples (SKEW_ENTRIES) and a hop, and fills for the
  // whole window, so the window is capped to what is left of its buffer less
  // the idle and marker slots, and the five cycles from its stop to the
  // window and from the release back to it: 123 cycles at N = 16, 86 at 32
  // and 306 at 64.
  localparam int SKEW_ENTRIES = 12;
  localparam int MEMBER_LIMIT = (ELASTIC_DEPTH - SKEW_ENTRIES - HOP / 2 - 2) * ENTRY_MILLICYCLES / 1000 - 5;
  localparam int MEMBER_MAX = (MEMBER_LIMIT < WINDOW_MAX) ? MEMBER_LIMIT : WINDOW_MAX;

  // The flags and hop positions come straight from the lane flops, across
  // up to half the die. Only the release decision and the few flops that
  // take it directly are computed from them. Every counter and set below
  // holds its value of the cycle before and is brought up to date from the
  // central register, so the flags never reach a counter in their own cycle.

  // registered decision
  logic                 release_fired;
  logic [LANES-1:0]     joined_before;
  logic [LANES-1:0]     flag_lost;
  logic [LANES-1:0]     age_step;
  logic                 window_held;

  // effective deskew window
  logic [8:0]           window_limit;

  // state brought up to date from the decision
  logic [LANES-1:0]            waiting;
  logic [LANES-1:0]            listen;
  logic [LANES-1:0]            settled;
  (* keep *) logic [LANES-1:0] leave;
  logic [LANES-1:0]            ignore_event;
  logic [3:0]                  ignore_left [LANES];
  logic [LANES-1:0]            settled_before;
  logic [9:0]                  age_before [LANES];
  logic [9:0]                  flag_age [LANES];
  logic [LANES-1:0]            age_over;
  logic                        window_open;
  logic [8:0]                  window_before;
  logic [8:0]                  window_count;
  (* keep *) logic             window_expired;
  (* keep *) logic             joined_empty;
  logic [3:0]                  holdoff_left;
  logic [SPACING_W-1:0]        spacing_before;
  logic                        spacing_done;
  logic                        holdoff_done;

  assign joined = (joined_before & ~frm_drop) | frm_join;
  assign joined_empty = (joined == '0);
  assign waiting = sts_locked & lane_enable & ~joined;
  assign ignore_event = frm_drop | {LANES{release_fired}};

  // A lane listens again IGNORE_CYCLES cycles after a release or its drop.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      listen[i] = !ignore_event[i] && (ignore_left[i] == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        ignore_left[i] <= '0;
      end else if (ignore_event[i]) begin
        ignore_left[i] <= 4'(IGNORE_CYCLES - 1);
      end else if (ignore_left[i] != 4'd0) begin
        ignore_left[i] <= ignore_left[i] - 4'd1;
      end
    end
  end

  // A new member reports sts_member a few cycles after its join.
  assign settled = settled_before & ~frm_join;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled_before <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        settled_before[i] <= settled[i] || (!ignore_event[i] && ignore_left[i] == 4'd1);
      end
    end
  end

  // lanes that leave J at once
  assign leave = joined & (~lane_enable | ~sts_locked | sts_overflow | (~sts_member & settled));

  // window cap, registered off the flag path
  logic [8:0] window_max;

  assign window_max = joined_empty ? 9'(WINDOW_MAX) : 9'(MEMBER_MAX);

  always_ff @(posedge clk) begin
    window_limit <= (deskew_cycles > window_max) ? window_max : deskew_cycles;
  end

  // Flag ages count the cycles a waiting lane has shown its flag, up to
  // window_limit + 1.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      flag_age[i] = (flag_lost[i] || release_fired) ? '0 : age_before[i] + 10'(age_step[i]);
      age_over[i] = flag_age[i] > 10'(window_limit);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        age_before[i] <= '0;
        age_step[i] <= 1'b0;
      end else begin
        age_before[i] <= flag_age[i];
        age_step[i] <= flag_age[i] <= 10'(window_limit);
      end
    end
  end

  // window timer
  assign window_open = window_held && !release_fired;
  assign window_count = window_open ? window_before + 9'd1 : '0;
  assign window_expired = window_open & (window_count >= window_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_before <= '0;
    end else begin
      window_before <= window_count;
    end
  end

  // start spacing and the hold-off after a release
  assign spacing_done = !blk_start && (spacing_before == SPACING_W'(MIN_START_SPACING));
  assign holdoff_done = !release_fired && (holdoff_left == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_before <= SPACING_W'(MIN_START_SPACING);
      holdoff_left <= '0;
    end else begin
      if (blk_start) begin
        spacing_before <= SPACING_W'(2);
      end else if (spacing_before != SPACING_W'(MIN_START_SPACING)) begin
        spacing_before <= spacing_before + SPACING_W'(1);
      end
      if (release_fired) begin
        holdoff_left <= 4'(IGNORE_CYCLES - 1);
      end else if (holdoff_left != 4'd0) begin
        holdoff_left <= holdoff_left - 4'd1;
      end
    end
  end

  // Masks from registers alone
  // Synthesis sees the flags arrive at the start of the cycle, so it would
  // fold the mask logic in behind them. Each mask is kept as a net of its
  // own, which leaves the flags only the few gates after the masks.
  (* keep *) logic [LANES-1:0] open_mask;
  (* keep *) logic [LANES-1:0] aged_mask;
  (* keep *) logic [LANES-1:0] need_mask;
  (* keep *) logic             need_silent;
  (* keep *) logic [LANES-1:0] release_mask;
  (* keep *) logic [LANES-1:0] join_mask;
  (* keep *) logic [LANES-1:0] joined_listen;
  (* keep *) logic             start_ready;
  logic                        members_ready;
  logic                        window_ready;

  assign open_mask = listen & (joined_empty ? waiting : joined);
  assign aged_mask = listen & waiting & age_over & {LANES{!joined_empty}};
  assign need_mask = (joined | waiting) & ~leave & listen;
  assign need_silent = (((joined | waiting) & ~leave & ~listen) != '0);
  assign join_mask = listen & waiting & ~aged_mask;
  assign release_mask = (listen & joined & ~leave) | join_mask;
  assign joined_listen = listen & joined;

  assign members_ready = ((joined & ~sts_ready) == '0);
  assign window_ready = joined_empty ? window_ready_free : window_ready_lane;
  assign start_ready = members_ready & window_ready & spacing_done & holdoff_done & (leave == '0);

  // Release decision
  // At the release every flagged lane of J goes on, a joined lane without a
  // flag leaves, and a flagged waiting lane joins unless it has waited too
  // long. Every term is a wide AND or OR of the flags with masks from
  // registers, so that the flags pass as few gates as possible.
  logic [LANES-1:0]     flagged_joined;
  logic [LANES-1:0]     lower_flagged;
  logic [LANES-1:0]     first_flagged;
  logic                 window_opens;
  logic                 all_flagged;
  logic                 release_fire;
  logic                 start_fire;
  logic [LANES-1:0]     release_lanes;
  logic [LANES-1:0]     join_lanes;
  logic [HOP_POS_W-1:0] reported_pos;

  assign flagged_joined = sts_marker & joined_listen;
  assign window_opens = ((sts_marker & open_mask) != '0);
  assign all_flagged = !need_silent && ((need_mask & ~sts_marker) == '0);
  assign release_fire = window_opens && (all_flagged || window_expired);
  assign start_fire = start_ready & !release_fire;
  assign release_lanes = sts_marker & release_mask & {LANES{release_fire}};
  assign join_lanes = sts_marker & join_mask & {LANES{release_fire}};

  // The lowest flagged joined lane reports the position, picked one-hot so
  // that no lane waits on the others' select.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lower_flagged[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        lower_flagged[i] = lower_flagged[i] | flagged_joined[j];
      end
    end
  end

  assign first_flagged = flagged_joined & ~lower_flagged;

  always_comb begin
    reported_pos = '0;
    for (int i = 0; i < LANES; i++) begin
      reported_pos = reported_pos | (sts_hop_pos[i*HOP_POS_W +: HOP_POS_W] & {HOP_POS_W{first_flagged[i]}});
    end
  end

  // Central register
  // frm_hop_pos is loaded in every cycle, since a lane reads it only with
  // frm_join, and blk_lane_timing likewise, since it is read only with
  // blk_start.
  always_ff @(posedge clk) begin
    if (rst) begin
      frm_release <= '0;
      frm_join <= '0;
      frm_drop <= '0;
      frm_hop_pos <= '0;
      release_fired <= 1'b0;
      capture_w0 <= 1'b0;
      window_held <= 1'b0;
      flag_lost <= '1;
      blk_start <= 1'b0;
      blk_lane_timing <= 1'b0;
    end else begin
      frm_release <= release_lanes;
      frm_join <= join_lanes;
      frm_drop <= leave | (sts_marker & aged_mask) | (joined & ~flagged_joined & {LANES{release_fire}});
      frm_hop_pos <= joined_empty ? '0 : reported_pos;
      release_fired <= release_fire;
      capture_w0 <= release_fire & joined_empty & ((sts_marker & join_mask) != '0);
      window_held <= window_opens;
      flag_lost <= ~(sts_marker & listen & waiting) | (sts_marker & aged_mask);
      blk_start <= start_fire;
      blk_lane_timing <= !joined_empty;
    end
  end

  // set and block count of the cycle before
  always_ff @(posedge clk) begin
    if (rst) begin
      joined_before <= '0;
      block_count <= '0;
    end else begin
      joined_before <= joined;
      if (blk_start) begin
        block_count <= block_count + 32'd1;
      end
    end
  end

endmodule
