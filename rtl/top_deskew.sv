// Deskew and block start. We keep the joined set J and, at each alignment
// marker, wait up to DESKEW_CYCLES for the flags of every joined and waiting
// lane, then release, join or drop each lane from one central register. Block
// starts are issued when every member holds a full hop, the main window is
// ready and MIN_START_SPACING cycles have passed since the last start.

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

  logic [LANES-1:0] waiting;
  logic [LANES-1:0] listen;
  logic [LANES-1:0] flag;
  logic [LANES-1:0] expected;
  logic [LANES-1:0] joined_flag;
  logic [LANES-1:0] waiting_flag;
  logic [LANES-1:0] aged;
  logic [LANES-1:0] leave;
  logic [LANES-1:0] release_lanes;
  logic [LANES-1:0] join_lanes;
  logic [LANES-1:0] drop_lanes;
  logic [LANES-1:0] joined_next;
  logic [LANES-1:0] settled;
  logic [3:0]       ignore_count [LANES];
  logic [9:0]       flag_age [LANES];
  logic [3:0]       start_holdoff;
  logic [8:0]       window_count;
  logic             window_open;
  logic             window_opens;
  logic             window_expired;
  logic             release_fire;
  logic             all_flagged;
  logic             joined_empty;
  logic [HOP_POS_W-1:0] reported_pos;
  logic [HOP_POS_W-1:0] release_pos;
  logic [SPACING_W-1:0] spacing;
  logic             members_ready;
  logic             window_ready;
  logic             start_fire;

  // sets
  assign joined_empty = (joined == '0);
  assign waiting = sts_locked & lane_enable & ~joined;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      listen[i] = (ignore_count[i] == 4'd0);
    end
  end

  assign flag = sts_marker & listen;
  assign joined_flag = flag & joined;
  assign waiting_flag = flag & waiting;
  assign expected = joined | waiting;

  // lanes that leave J at once
  assign leave = joined & (~lane_enable | ~sts_locked | sts_overflow | (~sts_member & settled));

  // waiting lanes too late for a running set
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      aged[i] = waiting_flag[i] & !joined_empty & (flag_age[i] > 10'(deskew_cycles));
    end
  end

  // window and release decision
  assign window_opens = joined_empty ? (waiting_flag != '0) : (joined_flag != '0);
  assign window_expired = window_open & (window_count >= deskew_cycles);
  assign all_flagged = ((expected & ~leave & ~aged & ~flag) == '0);
  assign release_fire = window_opens & (all_flagged | window_expired);

  always_comb begin
    reported_pos = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (joined_flag[i]) begin
        reported_pos = sts_hop_pos[i*HOP_POS_W +: HOP_POS_W];
      end
    end
  end

  // A full hop reported just after blk_start is mapped to 0 by the lane.
  assign release_pos = joined_empty ? '0 : reported_pos;

  always_comb begin
    release_lanes = '0;
    join_lanes = '0;
    drop_lanes = leave | aged;
    if (release_fire) begin
      release_lanes = (joined_flag & ~leave) | (waiting_flag & ~aged);
      join_lanes = waiting_flag & ~aged;
      drop_lanes = leave | aged | (joined & ~joined_flag);
    end
  end

  assign joined_next = (joined & ~drop_lanes) | join_lanes;

  // central register
  always_ff @(posedge clk) begin
    if (rst) begin
      frm_release <= '0;
      frm_join <= '0;
      frm_drop <= '0;
      frm_hop_pos <= '0;
      joined <= '0;
      capture_w0 <= 1'b0;
    end else begin
      frm_release <= release_lanes;
      frm_join <= join_lanes;
      frm_drop <= drop_lanes;
      if (release_fire) begin
        frm_hop_pos <= release_pos;
      end
      joined <= joined_next;
      capture_w0 <= release_fire & joined_empty & (join_lanes != '0);
    end
  end

  // window timer
  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
      window_count <= '0;
    end else begin
      window_open <= window_opens & !release_fire;
      if (!window_opens || release_fire) begin
        window_count <= '0;
      end else begin
        window_count <= window_count + 9'd1;
      end
    end
  end

  // flag ages and ignore counters
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        ignore_count[i] <= '0;
        flag_age[i] <= '0;
      end else begin
        if (release_fire || drop_lanes[i]) begin
          ignore_count[i] <= 4'(IGNORE_CYCLES);
        end else if (ignore_count[i] != 4'd0) begin
          ignore_count[i] <= ignore_count[i] - 4'd1;
        end
        if (!waiting_flag[i] || release_fire || aged[i]) begin
          flag_age[i] <= '0;
        end else if (flag_age[i] <= 10'(deskew_cycles)) begin
          flag_age[i] <= flag_age[i] + 10'd1;
        end
      end
    end
  end

  // A new member reports sts_member a few cycles after its join.
  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (join_lanes[i]) begin
          settled[i] <= 1'b0;
        end else if (ignore_count[i] == 4'd1) begin
          settled[i] <= 1'b1;
        end
      end
    end
  end

  // block start
  assign members_ready = ((joined & ~sts_ready) == '0);
  assign window_ready = joined_empty ? window_ready_free : window_ready_lane;
  assign start_fire = members_ready & window_ready & (spacing == SPACING_W'(MIN_START_SPACING)) & !release_fire & (start_holdoff == 4'd0) & (leave == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      blk_start <= 1'b0;
      blk_lane_timing <= 1'b0;
      spacing <= SPACING_W'(MIN_START_SPACING);
      start_holdoff <= '0;
      block_count <= '0;
    end else begin
      blk_start <= start_fire;
      if (start_fire) begin
        blk_lane_timing <= !joined_empty;
      end
      if (start_fire) begin
        spacing <= SPACING_W'(1);
      end else if (spacing != SPACING_W'(MIN_START_SPACING)) begin
        spacing <= spacing + SPACING_W'(1);
      end
      if (release_fire) begin
        start_holdoff <= 4'(IGNORE_CYCLES);
      end else if (start_holdoff != 4'd0) begin
        start_holdoff <= start_holdoff - 4'd1;
      end
      if (start_fire) begin
        block_count <= block_count + 32'd1;
      end
    end
  end

endmodule
