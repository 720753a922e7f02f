// Tracking loop. As the accumulator writes each bin we add C into per-lane
// sums S0 and, from the running S0, the bin-weighted sum S1. After the last
// bin the sums are copied into a held set that feeds a loop updating our
// copy of each lane's gain, phase and slope on one shared multiplier, one
// product a cycle and four cycles a lane. The copy goes out to the lanes'
// shadow registers once the lanes have taken the previous parameters at the
// ramp entry of block b + UPDATE_LAG - 1.

module top_track
  import ral_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     blk_start,
  input  logic                     capture_w0,

  // new accumulator values, real parts in the c_valid cycle and imaginary
  // parts in the next
  input  logic                     c_valid,
  input  logic [LOG_N-1:0]         c_bin,
  input  logic [LANES*ACC_W-1:0]   c_value,

  // registers
  input  logic [LANES-1:0]         track_enable,
  input  logic [5:0]               gain_shift,
  input  logic [5:0]               phase_shift,
  input  logic [5:0]               slope_shift,
  input  logic                     param_write,
  input  logic [2:0]               param_lane,
  input  logic [1:0]               param_sel,
  input  logic [31:0]              param_data,
  input  logic [2:0]               param_read_lane,
  input  logic [1:0]               param_read_sel,
  output logic [31:0]              param_read_data,

  // shadow parameter writes to the lanes
  output logic [LANES-1:0]         ramp_wr,
  output logic [LANES*2-1:0]       ramp_sel,
  output logic [LANES*32-1:0]      ramp_data
);

  localparam int S0_W = ACC_W + LOG_N;
  localparam int PIECES = 4;
  localparam int PIECE_W = (S0_W + PIECES - 1) / PIECES;
  localparam int RING_W = PIECES * PIECE_W;
  // |S1| is below (N^2 / 4) * 2^31, and the ring works modulo its width
  localparam int S1_W = ACC_W + 2 * LOG_N - 2;
  localparam int PRODUCT_W = S1_W + GAIN_W;
  localparam int ERROR_W = PRODUCT_W + 1;
  localparam int COARSE_W = 32 + 7;
  localparam int STEP_W = GAIN_W + 2;
  localparam int ISSUES = 4 * LANES;
  localparam int ENTRY_DELAY = 1 + LANE_RAMP_ENTRY;
  localparam int ENTRY_TIMERS = (ENTRY_DELAY + MIN_START_SPACING - 1) / MIN_START_SPACING;
  localparam int ENTRY_W = $clog2(ENTRY_DELAY + 1);
  localparam int QUEUE_DEPTH = UPDATE_LAG - 2;
  localparam int QUEUE_SLOTS = (QUEUE_DEPTH > 0) ? QUEUE_DEPTH : 1;
  localparam int SELECTS = 3;
  localparam int STEPS = LOG_N - 1;
  localparam int GROUP_W = 8;
  localparam int GROUPS = (S1_W + GROUP_W - 1) / GROUP_W;

  // tag stages after the issue cycle at which a lane's gain, and its phase
  // or slope, are written
  localparam int WRITE_STAGE = 6;
  localparam int GAIN_STAGE = 3;

  typedef logic [31:0] lane_words_t [LANES];

  // parameter copy, gain as {g.q, g.i}
  lane_words_t gain;
  lane_words_t phase;
  lane_words_t slope;

  // sums
  logic                   part_valid;
  logic [LOG_N-1:0]       part_bin;
  logic [LANES*ACC_W-1:0] part_value;
  logic                   second_part;
  logic [2:0]             second_after;
  logic                   sum_valid;
  logic [2:0]             sum_after;
  logic [LOG_N-1:0]       lane_bin [LANES];
  logic [LANES-1:0]       weight_clear;
  logic [LANES-1:0]       weight_even;
  logic [LANES-1:0]       weight_last;
  logic [STEPS-1:0]       weight_step [LANES];
  logic [3:0]             last_delay;
  logic                   sums_done;
  logic                   s0_clear;
  logic                   s0_awake;
  logic                   s0_clk;
  logic [RING_W-1:0]      part_wide [LANES];
  logic [RING_W-1:0]      part_later [PIECES-1][LANES];
  logic [PIECE_W:0]       s0_sum [PIECES][LANES];
  logic [PIECE_W-1:0]     s0_front [PIECES][LANES];
  logic [PIECE_W-1:0]     s0_back [PIECES][LANES];
  logic [PIECES-2:0]      s0_carry [LANES];
  logic [PIECE_W-1:0]     s0_low_late [LANES];
  logic signed [S0_W-1:0] s0_copy [LANES];
  logic signed [S0_W-1:0] s0_q [LANES];
  logic signed [S0_W-1:0] s0_i [LANES];
  logic signed [S1_W-1:0] s1_front_n [LANES];
  logic signed [S1_W-1:0] s1_back [LANES];
  logic [GROUPS-2:0]      s1_front_carry_n [LANES];
  logic [GROUPS-2:0]      s1_back_carry [LANES];
  logic [S1_W-1:0]        held_s0_n [2*LANES];
  logic [S1_W-1:0]        held_s1_q_n [LANES];
  logic [S1_W-1:0]        held_s1_i_n [LANES];
  logic [2*GROUPS-3:0]    held_q_carry_n [LANES];
  logic [2*GROUPS-3:0]    held_i_carry_n [LANES];
  logic                   held_clk;
  logic                   held_late;
  logic                   held_late_clk;
  logic                   held_last;
  logic                   held_last_clk;

  // loop
  logic                   loop_active;
  logic [5:0]             issue_count;
  logic [ISSUES-1:0]      issue_word;
  logic [2:0]             issue_lane;
  logic [1:0]             issue_step;
  logic [WRITE_STAGE:0]   stage_valid;
  logic [2:0]             stage_lane [WRITE_STAGE+1];
  logic [1:0]             stage_step [WRITE_STAGE+1];
  logic [31:0]            issue_gain;
  logic [31:0]            old_gain;
  logic signed [S1_W-1:0] operand;
  logic signed [GAIN_W-1:0] factor;
  logic [PRODUCT_W-1:0]   product_sum;
  logic [PRODUCT_W-1:0]   product_carry;
  logic signed [PRODUCT_W-1:0] product;
  logic signed [PRODUCT_W-1:0] first_product_n;
  logic signed [ERROR_W-1:0]   difference;
  logic signed [COARSE_W-1:0]  loop_error;
  logic [2:0]             fine_shift;
  logic signed [STEP_W-1:0] gain_step;
  logic signed [STEP_W-1:0] gain_step_q_n;

  // copy writes
  logic                   gain_loop_write;
  logic [2:0]             gain_loop_lane;
  logic [31:0]            gain_loop_value;
  logic                   term_loop_write;
  logic [2:0]             term_loop_lane;
  logic                   term_loop_slope;
  logic [31:0]            term_loop_value;
  logic [31:0]            term_old;
  logic [31:0]            term_sum;
  logic [31:0]            param_value;

  // update bookkeeping
  logic [3:0]             started;
  logic [3:0]             computed;
  logic [3:0]             written;
  logic [3:0]             entries;
  logic [ENTRY_W-1:0]     entry_timer [ENTRY_TIMERS];
  logic [ENTRY_TIMERS-1:0] entry_busy;
  logic [ENTRY_TIMERS-1:0] entry_done;
  logic [$clog2(ENTRY_TIMERS + 1)-1:0] entry_next;
  logic                   entry_event;
  logic                   loop_done;
  logic                   loop_first_write;
  logic                   released_once;
  logic                   immediate;
  logic                   send_active;
  logic [1:0]             send_sel;
  logic                   send_start;
  logic                   send_last;
  logic [SELECTS-1:0]     dirty [LANES];
  logic                   queue_used;
  lane_words_t            queue_choice;
  logic                   send_active_next;
  logic [1:0]             send_sel_next;
  logic [SELECTS-1:0]     dirty_next [LANES];
  logic                   queue_used_next;
  logic [QUEUE_SLOTS-1:0] queue_head_next;
  logic [2:0]             copy_pick [LANES];
  logic [3*QUEUE_SLOTS-1:0] queue_pick [LANES];

  // S0 and S1 live in two-register rings per lane, so the adder always takes
  // the front register and writes the back one. A bin is added as its real
  // part and then its imaginary part in the next cycle. The S0 ring is split
  // into four pieces (9 bits each at N = 16), each with its own adder, and
  // each piece adds a part a cycle after the piece below, with that piece's
  // carry. All pieces are cleared once the held set has taken them. The S1
  // ring turns every cycle and holds its front inverted, because the kit's
  // flop has only an inverted output. A word copied from one register to the
  // next changes polarity for the same reason, as the held words and queue
  // entries do.
  //
  // The accumulator's results are registered here first, because its result
  // flops sit beside the SRAMs, too far from the rings for the wire and the
  // S0 adder in one cycle. This register and the S0 pieces share one clock
  // gate, so that the adders' inputs and outputs hang on one branch of the
  // clock tree. In run 16 the register sat on a plain branch about 90 ps
  // later than the ring's gated one. The gate runs from the cycle before the
  // first part to the clear after the last. The register takes zero in every
  // turn without a part, so that the turns around a burst add nothing: they
  // move zeros at the start, and at the end leave all pieces in the same
  // order. The zero is applied here, where the long wire from the
  // accumulator leaves room, and not at the adders, where the valid would
  // fan out to every bit of every piece.
  always_ff @(posedge s0_clk) begin
    part_bin <= c_bin;
    part_value <= {(LANES * ACC_W){c_valid || part_valid}} & c_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      second_part <= 1'b0;
      second_after <= '0;
      sum_after <= '0;
      last_delay <= '0;
    end else begin
      part_valid <= c_valid;
      second_part <= part_valid;
      second_after <= {second_after[1:0], second_part};
      sum_after <= {sum_after[1:0], sum_valid};
      last_delay <= {last_delay[2:0], part_valid && part_bin == LOG_N'(N - 1)};
    end
  end

  assign sum_valid = part_valid || second_part;
  assign sums_done = last_delay[3];
  assign s0_clear = rst || sums_done;

  // The gate's enable is registered a cycle ahead, all but the
  // accumulator's valid, because the gate sits near the root of the tree,
  // where the reset's fanout and the OR of all the terms missed its setup.
  always_ff @(posedge clk) begin
    s0_awake <= rst || c_valid || sum_valid || sum_after[0] || last_delay[2];
  end

  ral_clock_gate u_s0_gate (
    .clk       (clk),
    .enable    (c_valid || s0_awake),
    .scan_en   (scan_en),
    .gated_clk (s0_clk)
  );

  // Piece k takes the part k cycles after piece 0, from a line of part
  // registers of which it uses its own bits.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      part_wide[i] = RING_W'($signed(part_value[i*ACC_W +: ACC_W]));
      for (int k = 0; k < PIECES; k++) begin
        logic [PIECE_W-1:0] part;
        logic               carry;
        part = (k == 0) ? part_wide[i][0 +: PIECE_W] : part_later[(k == 0) ? 0 : k - 1][i][k*PIECE_W +: PIECE_W];
        carry = (k == 0) ? 1'b0 : s0_carry[i][(k == 0) ? 0 : k - 1];
        s0_sum[k][i] = (PIECE_W + 1)'(s0_front[k][i]) + (PIECE_W + 1)'(part) + (PIECE_W + 1)'(carry);
      end
    end
  end

  always_ff @(posedge s0_clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int d = 0; d < PIECES - 1; d++) begin
        part_later[d][i] <= (d == 0) ? part_wide[i] : part_later[(d == 0) ? 0 : d - 1][i];
      end
      for (int k = 0; k < PIECES; k++) begin
        s0_back[k][i] <= s0_clear ? '0 : s0_sum[k][i][PIECE_W-1:0];
        s0_front[k][i] <= s0_clear ? '0 : s0_back[k][i];
      end
      for (int k = 0; k < PIECES - 1; k++) begin
        s0_carry[i][k] <= s0_sum[k][i][PIECE_W];
      end
      s0_low_late[i] <= s0_front[0][i];
    end
  end

  // S1 reads the running sum from a copy on its own clock, taken as the top
  // piece adds. With four pieces the part's sum is then in the back register
  // of the piece below, the front register of the one below that, and for
  // the lowest piece in a register a cycle behind its front. Read from the S0 pieces
  // directly, on their gated branch of the tree, the S1 adders' inputs lost
  // the derate of the two unshared branches and took hold buffers.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      s0_copy[i] <= $signed(S0_W'({s0_sum[3][i][PIECE_W-1:0], s0_back[2][i], s0_front[1][i], s0_low_late[i]}));
    end
  end

  // S0.q and S0.i in the clear cycle, as the top piece adds the last
  // imaginary part
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      s0_q[i] = $signed(S0_W'({s0_sum[3][i][PIECE_W-1:0], s0_back[2][i], s0_front[1][i], s0_back[0][i]}));
      s0_i[i] = $signed(S0_W'({s0_back[3][i], s0_front[2][i], s0_back[1][i], s0_front[0][i]}));
    end
  end

  // Bin weights. We form S1 = sum k(p) C(p) from the running sum R(p) of C
  // by summation by parts, S1 = -sum d(p) R(p) with d(p) = k(p+1) - k(p) and
  // d(N-1) = 1. The ring holds -S1, which costs nothing at the loop because
  // the slope difference is taken the other way round. For even p, d(p) is
  // -N/2, for odd p with t trailing ones it is 3 * 2^(LOG_N-1-t), so every
  // bin adds at most two shifted copies of R.
  //
  // Each lane keeps its own bin count and weights, so that a weight drives
  // one lane's ring and not all eight across the band. The S1 ring adds a
  // part four cycles after the lowest piece of S0 took it, from the copy of
  // the running sum. The counts step with the weights of every imaginary
  // part and wrap after bin N-1, as the bins of a burst come in order.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        lane_bin[i] <= '0;
      end else if (second_after[2]) begin
        lane_bin[i] <= lane_bin[i] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      weight_clear[i] <= sum_after[2] && lane_bin[i] == '0;
      weight_even[i] <= sum_after[2] && !lane_bin[i][0];
      weight_last[i] <= sum_after[2] && lane_bin[i] == LOG_N'(N - 1);
      for (int m = 0; m < STEPS; m++) begin
        weight_step[i][m] <= sum_after[2] && (lane_bin[i] & LOG_N'((2 << (STEPS - m)) - 1)) == LOG_N'((1 << (STEPS - m)) - 1);
      end
    end
  end

  // The S1 adder is cut into groups of GROUP_W bits. The carry out of a
  // group is kept beside the sum and enters the next group at the next
  // update of the same part, two cycles later, so no carry runs further than
  // one group in a cycle. A ring word is worth its sum plus its group
  // carries. The held set runs the carries through the groups as it takes a
  // word, and the loop adds each group's carry as it reads the word.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic signed [S1_W-1:0] running;
      logic signed [S1_W-1:0] single;
      logic signed [S1_W-1:0] double;
      logic [S1_W-1:0]        base;
      logic [GROUPS-2:0]      base_carry;
      logic [S1_W-1:0]        partial;
      logic [S1_W:0]          carry;
      logic [GROUPS*GROUP_W-1:0] partial_wide;
      logic [GROUPS*GROUP_W-1:0] carry_wide;
      logic [GROUPS*GROUP_W-1:0] total_wide;
      logic [GROUPS-2:0]      total_carry;
      // at most one weight is set in a cycle
      running = S1_W'(s0_copy[i]);
      single = '0;
      double = ({S1_W{weight_even[i]}} & ~(running <<< STEPS)) | ({S1_W{weight_last[i]}} & running);
      for (int m = 0; m < STEPS; m++) begin
        single = single | ({S1_W{weight_step[i][m]}} & (running <<< m));
        double = double | ({S1_W{weight_step[i][m]}} & (running <<< (m + 1)));
      end
      // one row of full adders, the +1 of the even-bin negation in the free carry bit
      base = weight_clear[i] ? '0 : ~s1_front_n[i];
      base_carry = weight_clear[i] ? '0 : ~s1_front_carry_n[i];
      partial = base ^ double ^ single;
      carry = {S1_W'((base & double) | (base & single) | (double & single)), weight_even[i]};
      partial_wide = (GROUPS * GROUP_W)'(partial);
      carry_wide = (GROUPS * GROUP_W)'(carry[S1_W-1:0]);
      for (int g = 0; g < GROUPS; g++) begin
        logic [GROUP_W:0] group_sum;
        group_sum = (GROUP_W + 1)'(partial_wide[g*GROUP_W +: GROUP_W]) + (GROUP_W + 1)'(carry_wide[g*GROUP_W +: GROUP_W])
                    + (GROUP_W + 1)'((g == 0) ? 1'b0 : base_carry[(g == 0) ? 0 : g - 1]);
        total_wide[g*GROUP_W +: GROUP_W] = group_sum[GROUP_W-1:0];
        if (g < GROUPS - 1) begin
          total_carry[g] = group_sum[GROUP_W];
        end
      end
      s1_back[i] <= total_wide[S1_W-1:0];
      s1_back_carry[i] <= total_carry;
      s1_front_n[i] <= ~s1_back[i];
      s1_front_carry_n[i] <= ~s1_back_carry[i];
    end
  end

  // Hold the sums from the last bin, because the next block's first bin can
  // arrive four cycles later. The loop reads lane l's S0.q, S0.i, -S1.i and
  // -S1.q at issues 4l to 4l+3. Every word is held inverted and taken from
  // registers that hold it plainly, or from the top S0 piece's adder, so
  // neither side needs an inverter. The S0 words are taken in the clear
  // cycle (sums_done). The S1 ring adds the
  // last parts in that cycle and the next, so its back register holds -S1.i
  // a cycle after sums_done, in time for the loop's third issue, and -S1.q a
  // cycle later.
  ral_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (sums_done),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge clk) begin
    held_late <= sums_done;
    held_last <= held_late;
  end

  ral_clock_gate u_held_late_gate (
    .clk       (clk),
    .enable    (held_late),
    .scan_en   (scan_en),
    .gated_clk (held_late_clk)
  );

  ral_clock_gate u_held_last_gate (
    .clk       (clk),
    .enable    (held_last),
    .scan_en   (scan_en),
    .gated_clk (held_last_clk)
  );

  // Carries into groups 1 and up of a held S1 word, two bits a group. A
  // group can take two, its own kept carry and one that has run through the
  // group below.
  function automatic logic [2*GROUPS-3:0] carry_in(input logic [S1_W-1:0] word, input logic [GROUPS-2:0] kept);
    logic [1:0] into;
    into = '0;
    for (int g = 1; g < GROUPS; g++) begin
      logic [GROUP_W:0] below;
      below = (GROUP_W + 1)'(word[(g-1)*GROUP_W +: GROUP_W]) + (GROUP_W + 1)'(into);
      into = 2'(kept[g-1]) + 2'(below[GROUP_W]);
      carry_in[2*(g-1) +: 2] = into;
    end
  endfunction

  always_ff @(posedge held_clk) begin
    for (int i = 0; i < LANES; i++) begin
      held_s0_n[2*i] <= ~S1_W'(s0_q[i]);
      held_s0_n[2*i+1] <= ~S1_W'(s0_i[i]);
    end
  end

  always_ff @(posedge held_late_clk) begin
    for (int i = 0; i < LANES; i++) begin
      held_s1_i_n[i] <= ~s1_back[i];
      held_i_carry_n[i] <= ~carry_in(s1_back[i], s1_back_carry[i]);
    end
  end

  always_ff @(posedge held_last_clk) begin
    for (int i = 0; i < LANES; i++) begin
      held_s1_q_n[i] <= ~s1_back[i];
      held_q_carry_n[i] <= ~carry_in(s1_back[i], s1_back_carry[i]);
    end
  end

  // Loop issue. Each lane takes four cycles: g.i * S0.q, g.q * S0.i for the
  // phase term, then g.q * (-S1).i, g.i * (-S1).q for the slope term, so the
  // second product of a term is always subtracted from the first.
  always_ff @(posedge clk) begin
    if (rst) begin
      loop_active <= 1'b0;
    end else if (sums_done) begin
      loop_active <= 1'b1;
      issue_count <= '0;
    end else if (loop_active) begin
      issue_count <= issue_count + 6'd1;
      if (issue_count == 6'(ISSUES - 1)) begin
        loop_active <= 1'b0;
      end
    end
  end

  assign issue_lane = issue_count[4:2];
  assign issue_step = issue_count[1:0];

  // The held word of each issue is picked by a one-hot shift register that
  // runs beside the count, so its select leaves a flop and is not decoded
  // from the count. The picked word and its group carries are registered
  // before the carry add. Issues of two loops never overlap, and the
  // register empties 32 cycles after the last.
  // Every odd stage holds its bit inverted, so that no stage needs an
  // inverter behind the kit's inverting flop.
  logic [ISSUES-1:0] issue_stage;

  always_ff @(posedge clk) begin
    issue_stage[0] <= sums_done;
    for (int w = 1; w < ISSUES; w++) begin
      issue_stage[w] <= ~issue_stage[w-1];
    end
  end

  always_comb begin
    for (int w = 0; w < ISSUES; w++) begin
      issue_word[w] = issue_stage[w] ^ w[0];
    end
  end
  // Wide selects below are written as an OR of words gated by decoded
  // selects. The flow maps a binary multiplexer tree to about twice the
  // cells.
  always_comb begin
    issue_gain = '0;
    for (int i = 0; i < LANES; i++) begin
      issue_gain = issue_gain | ({32{issue_lane == 3'(i)}} & gain[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_STAGE-1:0], loop_active};
    end
  end

  always_ff @(posedge clk) begin
    stage_lane[0] <= issue_lane;
    stage_step[0] <= issue_step;
    for (int s = 1; s <= WRITE_STAGE; s++) begin
      stage_lane[s] <= stage_lane[s-1];
      stage_step[s] <= stage_step[s-1];
    end
  end

  // Both products of a lane take the g of its first issue cycle.
  logic [S1_W-1:0]          issue_held;
  logic [2*GROUPS-3:0]      issue_carry;
  logic signed [GAIN_W-1:0] issue_factor;

  always_ff @(posedge clk) begin
    logic [S1_W-1:0] word;
    logic [2*GROUPS-3:0] word_carry;
    word = '0;
    word_carry = '0;
    for (int i = 0; i < LANES; i++) begin
      word = word | ({S1_W{issue_word[4*i]}} & ~held_s0_n[2*i])
                  | ({S1_W{issue_word[4*i+1]}} & ~held_s0_n[2*i+1])
                  | ({S1_W{issue_word[4*i+2]}} & ~held_s1_i_n[i])
                  | ({S1_W{issue_word[4*i+3]}} & ~held_s1_q_n[i]);
      word_carry = word_carry | ({(2 * GROUPS - 2){issue_word[4*i+2]}} & ~held_i_carry_n[i])
                              | ({(2 * GROUPS - 2){issue_word[4*i+3]}} & ~held_q_carry_n[i]);
    end
    issue_held <= word;
    issue_carry <= word_carry;
    if (issue_step == 2'd0) begin
      old_gain <= issue_gain;
    end
    case (issue_step)
      2'd0: issue_factor <= issue_gain[15:0];
      2'd3: issue_factor <= old_gain[15:0];
      default: issue_factor <= old_gain[31:16];
    endcase
  end

  // Each group of the picked word adds its own carry-in, so no carry runs
  // from one group into the next here.
  always_ff @(posedge clk) begin
    logic [GROUPS*GROUP_W-1:0] held_wide;
    logic [GROUPS*GROUP_W-1:0] total_wide;
    held_wide = (GROUPS * GROUP_W)'(issue_held);
    total_wide = held_wide;
    for (int g = 1; g < GROUPS; g++) begin
      total_wide[g*GROUP_W +: GROUP_W] = held_wide[g*GROUP_W +: GROUP_W] + GROUP_W'(issue_carry[2*(g-1) +: 2]);
    end
    operand <= S1_W'(total_wide);
    factor <= issue_factor;
  end

  // S x g in carry-save form, summed a cycle later. The multiplier recodes
  // g in radix 4, so it reduces nine rows instead of seventeen. Each row
  // holds its sign bit inverted, and one row of constants makes up for all
  // of them.
  localparam int DIGITS = GAIN_W / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int ROW_W = S1_W + 1;
  localparam longint ROW_SIGNS = row_signs();

  function automatic longint row_signs();
    longint total;
    total = 0;
    for (int j = 0; j < DIGITS; j++) begin
      total -= longint'(1) << (ROW_W - 1 + 2 * j);
    end
    return total;
  endfunction

  function automatic int rows_after(int rounds);
    int count;
    count = ROWS;
    for (int round = 0; round < rounds; round++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int rounds_to_two();
    int rounds;
    rounds = 0;
    while (rows_after(rounds) > 2) begin
      rounds++;
    end
    return rounds;
  endfunction

  localparam int ROUNDS = rounds_to_two();

  logic [PRODUCT_W-1:0] rows [ROWS];
  logic [DIGITS-1:0]    negative;

  // A digit's row is -2, -1, 0, 1 or 2 times S. A negative row is the
  // inverse of the positive one, and its +1 sits in the next row's free
  // low bits.
  for (genvar j = 0; j < DIGITS; j++) begin : g_digit
    logic             below;
    logic             one;
    logic             two;
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] row;

    if (j == 0) begin : g_first
      assign below = 1'b0;
    end else begin : g_next
      assign below = factor[2*j-1];
    end

    assign negative[j] = factor[2*j+1];
    assign one = factor[2*j] ^ below;
    assign two = (factor[2*j+1] && !factor[2*j] && !below) || (!factor[2*j+1] && factor[2*j] && below);
    assign magnitude = (one ? ROW_W'(operand) : '0) | (two ? ROW_W'(operand) << 1 : '0);
    assign row = magnitude ^ {ROW_W{negative[j]}};

    if (j == 0) begin : g_row_first
      assign rows[j] = PRODUCT_W'({!row[ROW_W-1], row[ROW_W-2:0]});
    end else begin : g_row_next
      assign rows[j] = (PRODUCT_W'({!row[ROW_W-1], row[ROW_W-2:0]}) << (2 * j)) | (PRODUCT_W'(negative[j-1]) << (2 * j - 2));
    end
  end

  assign rows[DIGITS] = PRODUCT_W'(ROW_SIGNS) | (PRODUCT_W'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  // full-adder tree, three rows into two a round
  always_ff @(posedge clk) begin
    logic [PRODUCT_W-1:0] level [ROWS];
    logic [PRODUCT_W-1:0] next_level [ROWS];
    logic [PRODUCT_W-1:0] a;
    logic [PRODUCT_W-1:0] b;
    logic [PRODUCT_W-1:0] c;

    level = rows;
    next_level = rows;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_after(round) / 3) begin
          a = level[3*g];
          b = level[3*g+1];
          c = level[3*g+2];
          next_level[2*g] = a ^ b ^ c;
          next_level[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (k < rows_after(round) - 3 * (rows_after(round) / 3)) begin
          next_level[2 * (rows_after(round) / 3) + k] = level[3 * (rows_after(round) / 3) + k];
        end
      end
      level = next_level;
    end
    product_sum <= level[0];
    product_carry <= level[1];
  end

  always_ff @(posedge clk) begin
    product <= $signed(product_sum + product_carry);
    first_product_n <= ~product;
  end

  always_ff @(posedge clk) begin
    difference <= ERROR_W'(~first_product_n) - ERROR_W'(product);
  end

  // The shift is split into whole bytes and a remainder over two cycles.
  // Only 32 bits are kept, so the byte-shifted error needs 7 bits more.
  always_ff @(posedge clk) begin
    logic [5:0] shift;
    shift = stage_step[4][1] ? slope_shift : phase_shift;
    loop_error <= COARSE_W'(difference >>> {shift[5:3], 3'b000});
    fine_shift <= shift[2:0];
  end

  // Gain step from S0.q and then S0.i as they pass the operand register. A
  // step beyond 18 bits saturates the gain all the same, so it is clamped.
  always_ff @(posedge clk) begin
    gain_step <= clamp_step($signed(operand[S0_W-1:0]) >>> gain_shift);
    gain_step_q_n <= ~gain_step;
  end

  function automatic logic signed [STEP_W-1:0] clamp_step(input logic signed [S0_W-1:0] value);
    if (value > S0_W'((1 << (STEP_W - 1)) - 1)) begin
      clamp_step = {1'b0, {(STEP_W - 1){1'b1}}};
    end else if (value < -S0_W'(1 << (STEP_W - 1))) begin
      clamp_step = {1'b1, {(STEP_W - 1){1'b0}}};
    end else begin
      clamp_step = value[STEP_W-1:0];
    end
  endfunction

  function automatic logic [GAIN_W-1:0] add_gain(input logic [GAIN_W-1:0] g, input logic signed [STEP_W-1:0] step);
    logic signed [STEP_W:0] total;
    total = (STEP_W + 1)'($signed(g)) + (STEP_W + 1)'(step);
    if (total > (STEP_W + 1)'(32767)) begin
      add_gain = 16'h7fff;
    end else if (total < -(STEP_W + 1)'(32768)) begin
      add_gain = 16'h8000;
    end else begin
      add_gain = total[GAIN_W-1:0];
    end
  endfunction

  // loop writes to the copy
  assign gain_loop_write = stage_valid[GAIN_STAGE] && (stage_step[GAIN_STAGE] == 2'd1) && track_enable[stage_lane[GAIN_STAGE]];
  assign gain_loop_lane = stage_lane[GAIN_STAGE];

  // The new gain is registered a stage ahead of its write, so that the add
  // and the bus to the eight gain words take a cycle each.
  always_ff @(posedge clk) begin
    gain_loop_value <= {add_gain(old_gain[31:16], ~gain_step_q_n), add_gain(old_gain[15:0], gain_step)};
  end

  assign term_loop_write = stage_valid[WRITE_STAGE] && stage_step[WRITE_STAGE][0] && track_enable[stage_lane[WRITE_STAGE]];
  assign term_loop_lane = stage_lane[WRITE_STAGE];
  assign term_loop_slope = stage_step[WRITE_STAGE][1];
  // The old phase or slope is read two stages ahead of its write, so that
  // the lane select, the fine shift with the add, and the bus to the copy
  // take a cycle each. A register write that lands in between is
  // overwritten, as the loop wins.
  always_ff @(posedge clk) begin
    logic [31:0] word;
    word = '0;
    for (int i = 0; i < LANES; i++) begin
      logic here;
      here = stage_lane[WRITE_STAGE-2] == 3'(i);
      word = word | ({32{here && stage_step[WRITE_STAGE-2][1]}} & slope[i]) | ({32{here && !stage_step[WRITE_STAGE-2][1]}} & phase[i]);
    end
    term_old <= word;
  end

  always_ff @(posedge clk) begin
    term_sum <= term_old + 32'(loop_error >>> fine_shift);
  end

  assign term_loop_value = term_sum;

  // Parameter copy. Every word sits behind its own clock gate. The loop and
  // the register writes share one data bus for the gains and one for the
  // phases and slopes, so a word needs no select of its own. A register
  // write that meets a loop write on its bus waits one cycle, when the bus is
  // free, because the loop writes a gain every four cycles and a phase or
  // slope every other cycle. One aimed at the very word that the loop writes
  // is dropped, so the loop wins. Register writes come through top_ahb's
  // handshake, many cycles apart, so one waiting slot is enough.
  logic        gain_bus_loop;
  logic        term_bus_loop;
  logic        param_busy;
  logic        param_same;
  logic        slot_full;
  logic [2:0]  slot_lane;
  logic [1:0]  slot_sel;
  logic [31:0] slot_data;
  logic        slot_immediate;
  logic        slot_busy;
  logic        slot_same;
  logic        slot_load;
  logic        register_write;
  logic [2:0]  register_lane;
  logic [1:0]  register_sel;
  logic        register_immediate;
  logic        dirty_write;
  logic [31:0] gain_bus;
  logic [31:0] term_bus;

  assign gain_bus_loop = gain_loop_write;
  assign term_bus_loop = term_loop_write;

  function automatic logic bus_taken(input logic [1:0] sel);
    bus_taken = (sel == 2'd0) ? gain_bus_loop : term_bus_loop;
  endfunction

  function automatic logic word_taken(input logic [2:0] lane, input logic [1:0] sel);
    if (sel == 2'd0) begin
      word_taken = gain_bus_loop && gain_loop_lane == lane;
    end else begin
      word_taken = term_bus_loop && term_loop_lane == lane && term_loop_slope == sel[1];
    end
  endfunction

  assign param_busy = bus_taken(param_sel);
  assign param_same = word_taken(param_lane, param_sel);
  assign slot_busy = bus_taken(slot_sel);
  assign slot_same = word_taken(slot_lane, slot_sel);
  assign slot_load = param_write && !param_same && (param_busy || slot_full);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 1'b0;
    end else begin
      slot_full <= slot_load || (slot_full && slot_busy && !slot_same);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_lane <= param_lane;
      slot_sel <= param_sel;
      slot_data <= param_data;
      slot_immediate <= immediate;
    end
  end

  assign register_write = slot_full ? !slot_busy : (param_write && !param_busy);
  assign register_lane = slot_full ? slot_lane : param_lane;
  assign register_sel = slot_full ? slot_sel : param_sel;
  assign register_immediate = slot_full ? slot_immediate : immediate;
  assign param_value = slot_full ? slot_data : param_data;

  // A dropped write still sends the copy to the lane, as an applied one does.
  assign dirty_write = slot_full ? !slot_busy : (param_write && !slot_load);

  // A core reset clears the copy through the buses and every word's gate.
  assign gain_bus = rst ? '0 : (gain_bus_loop ? gain_loop_value : param_value);
  assign term_bus = rst ? '0 : (term_bus_loop ? term_loop_value : param_value);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    logic gain_loop;
    logic phase_loop;
    logic slope_loop;
    logic gain_clk;
    logic phase_clk;
    logic slope_clk;

    assign gain_loop = gain_bus_loop && (gain_loop_lane == 3'(lane));
    assign phase_loop = term_bus_loop && !term_loop_slope && (term_loop_lane == 3'(lane));
    assign slope_loop = term_bus_loop && term_loop_slope && (term_loop_lane == 3'(lane));

    ral_clock_gate u_gain_gate (
      .clk       (clk),
      .enable    (rst || gain_loop || (register_write && register_lane == 3'(lane) && register_sel == 2'd0)),
      .scan_en   (scan_en),
      .gated_clk (gain_clk)
    );

    ral_clock_gate u_phase_gate (
      .clk       (clk),
      .enable    (rst || phase_loop || (register_write && register_lane == 3'(lane) && register_sel == 2'd1)),
      .scan_en   (scan_en),
      .gated_clk (phase_clk)
    );

    ral_clock_gate u_slope_gate (
      .clk       (clk),
      .enable    (rst || slope_loop || (register_write && register_lane == 3'(lane) && register_sel[1])),
      .scan_en   (scan_en),
      .gated_clk (slope_clk)
    );

    logic [31:0] gain_word;
    logic [31:0] phase_word;
    logic [31:0] slope_word;

    always_ff @(posedge gain_clk) begin
      gain_word <= gain_bus;
    end

    always_ff @(posedge phase_clk) begin
      phase_word <= term_bus;
    end

    always_ff @(posedge slope_clk) begin
      slope_word <= term_bus;
    end

    assign gain[lane] = gain_word;
    assign phase[lane] = phase_word;
    assign slope[lane] = slope_word;
  end

  // Register reads take their word a cycle after the address, from a
  // registered one-hot select, because the decode and the 24-word select
  // did not fit in the cycle across the band.
  logic [3*LANES-1:0] read_pick;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic here;
      here = param_read_lane == 3'(i);
      read_pick[3*i] <= here && param_read_sel == 2'd0;
      read_pick[3*i+1] <= here && param_read_sel == 2'd1;
      read_pick[3*i+2] <= here && param_read_sel[1];
    end
  end

  always_comb begin
    param_read_data = '0;
    for (int i = 0; i < LANES; i++) begin
      param_read_data = param_read_data
                        | ({32{read_pick[3*i]}} & gain[i])
                        | ({32{read_pick[3*i+1]}} & phase[i])
                        | ({32{read_pick[3*i+2]}} & slope[i]);
    end
  end

  // Ramp entry of every block at the lanes. A count runs on while its timer
  // is idle, which is harmless because only a busy timer ends.
  always_ff @(posedge clk) begin
    for (int t = 0; t < ENTRY_TIMERS; t++) begin
      if (blk_start && 32'(entry_next) == t) begin
        entry_timer[t] <= ENTRY_W'(ENTRY_DELAY - 1);
      end else begin
        entry_timer[t] <= entry_timer[t] - ENTRY_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= '0;
      entry_next <= '0;
    end else begin
      for (int t = 0; t < ENTRY_TIMERS; t++) begin
        if (blk_start && 32'(entry_next) == t) begin
          entry_busy[t] <= 1'b1;
        end else if (entry_done[t]) begin
          entry_busy[t] <= 1'b0;
        end
      end
      if (blk_start) begin
        entry_next <= (32'(entry_next) == ENTRY_TIMERS - 1) ? '0 : entry_next + 1'b1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < ENTRY_TIMERS; t++) begin
      entry_done[t] = entry_busy[t] && (entry_timer[t] == ENTRY_W'(1));
    end
  end

  // An update is computed when the last lane's slope term reaches the write
  // stage. At the shortest block spacing the next loop has then already
  // begun, but it first changes the copy with lane 0's gain, two cycles later.
  assign loop_done = stage_valid[WRITE_STAGE] && (stage_lane[WRITE_STAGE] == 3'(LANES - 1)) && (stage_step[WRITE_STAGE] == 2'd3);
  assign loop_first_write = stage_valid[GAIN_STAGE] && (stage_lane[GAIN_STAGE] == '0) && (stage_step[GAIN_STAGE] == 2'd1);

  // Counts of blocks started, updates computed, updates written and ramp
  // entries seen. They run modulo 16 and never drift more than a few apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
      computed <= '0;
      written <= '0;
      entries <= '0;
      entry_event <= 1'b0;
      released_once <= 1'b0;
    end else begin
      if (blk_start) begin
        started <= started + 4'd1;
      end
      if (loop_done) begin
        computed <= computed + 4'd1;
      end
      if (send_last) begin
        written <= written + 4'd1;
      end
      entry_event <= (entry_done != '0);
      if (entry_event) begin
        entries <= entries + 4'd1;
      end
      if (capture_w0) begin
        released_once <= 1'b1;
      end
    end
  end

  // update write: gain, phase and slope to every lane on three cycles
  assign send_start = !send_active && (computed != written) && (4'(entries - written) >= 4'(UPDATE_LAG));
  assign send_last = send_active && (send_sel == 2'd2);

  always_comb begin
    send_active_next = send_active;
    send_sel_next = send_sel;
    if (rst) begin
      send_active_next = 1'b0;
    end else if (send_start) begin
      send_active_next = 1'b1;
      send_sel_next = '0;
    end else if (send_active) begin
      send_sel_next = send_sel + 2'd1;
      if (send_last) begin
        send_active_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    send_active <= send_active_next;
    send_sel <= send_sel_next;
  end

  // Older updates wait in a queue when UPDATE_LAG lets several be pending.
  // An update still unsent when the next loop first writes the copy is
  // pushed in that cycle. The entries are a ring, each on its own clock
  // gate, because an entry is only ever loaded from the copy, and it holds
  // the copy inverted.
  generate
    if (QUEUE_DEPTH > 0) begin : g_queue
      localparam int INDEX_W = (QUEUE_DEPTH > 1) ? $clog2(QUEUE_DEPTH) : 1;

      lane_words_t queue_gain [QUEUE_DEPTH];
      lane_words_t queue_phase [QUEUE_DEPTH];
      lane_words_t queue_slope [QUEUE_DEPTH];
      logic [$clog2(QUEUE_DEPTH + 1)-1:0] queue_count;
      logic [INDEX_W-1:0] head;
      logic [INDEX_W-1:0] tail;
      logic [$clog2(QUEUE_DEPTH + 1)-1:0] queue_count_next;
      logic [INDEX_W-1:0] head_next;
      logic push;
      logic pop;

      // An update whose last word goes out from the copy in this very cycle
      // is sent, and must not be queued a second time.
      assign push = loop_first_write && (computed != written) && !(send_last && !queue_used);
      assign pop = send_last && (queue_count != '0);
      assign queue_used = (queue_count != '0);

      always_comb begin
        if (rst) begin
          queue_count_next = '0;
          head_next = '0;
        end else begin
          queue_count_next = queue_count + push - pop;
          head_next = head;
          if (pop) begin
            head_next = (32'(head) == QUEUE_DEPTH - 1) ? '0 : head + 1'b1;
          end
        end
      end

      assign queue_used_next = (queue_count_next != '0);

      always_comb begin
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          queue_head_next[e] = (32'(head_next) == e);
        end
      end

      always_ff @(posedge clk) begin
        queue_count <= queue_count_next;
        head <= head_next;
        if (rst) begin
          tail <= '0;
        end else if (push) begin
          tail <= (32'(tail) == QUEUE_DEPTH - 1) ? '0 : tail + 1'b1;
        end
      end

      for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
        logic entry_clk;

        ral_clock_gate u_gate (
          .clk       (clk),
          .enable    (push && (32'(tail) == entry)),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        lane_words_t entry_gain;
        lane_words_t entry_phase;
        lane_words_t entry_slope;

        always_ff @(posedge entry_clk) begin
          for (int i = 0; i < LANES; i++) begin
            entry_gain[i] <= ~gain[i];
            entry_phase[i] <= ~phase[i];
            entry_slope[i] <= ~slope[i];
          end
        end

        assign queue_gain[entry] = entry_gain;
        assign queue_phase[entry] = entry_phase;
        assign queue_slope[entry] = entry_slope;
      end

      // the word of the head entry that an update sends from the queue
      always_comb begin
        for (int i = 0; i < LANES; i++) begin
          queue_choice[i] = '0;
          for (int e = 0; e < QUEUE_DEPTH; e++) begin
            queue_choice[i] = queue_choice[i]
                              | ({32{queue_pick[i][3*e]}} & ~queue_gain[e][i])
                              | ({32{queue_pick[i][3*e+1]}} & ~queue_phase[e][i])
                              | ({32{queue_pick[i][3*e+2]}} & ~queue_slope[e][i]);
          end
        end
      end
    end else begin : g_no_queue
      assign queue_used = 1'b0;
      assign queue_used_next = 1'b0;
      assign queue_head_next = '0;
      assign queue_choice = '{default: '0};
    end
  endgenerate

  // Before the first release and while no block is in flight, a parameter
  // written over AHB goes to its lane at once.
  assign immediate = !released_once || (started == written);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      dirty_next[i] = dirty[i];
      if (send_active) begin
        dirty_next[i] = '0;
      end else if (dirty[i] != '0) begin
        dirty_next[i] = dirty[i] & (dirty[i] - 1'b1);
      end
      if (dirty_write && register_immediate && register_lane == 3'(i)) begin
        dirty_next[i][register_sel] = 1'b1;
      end
      if (rst) begin
        dirty_next[i] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      dirty[i] <= dirty_next[i];
    end
  end

  // Shadow writes. Select and data only matter with ramp_wr, so they are
  // not reset. The select is held inverted, because the band register copies
  // it again.
  logic [LANES*2-1:0] ramp_sel_n;

  assign ramp_sel = ~ramp_sel_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      ramp_wr <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        ramp_wr[i] <= send_active || (dirty[i] != '0);
      end
    end
  end

  function automatic logic [1:0] word_select(input logic active, input logic [1:0] sel, input logic [SELECTS-1:0] flags);
    if (active) begin
      word_select = sel;
    end else if (flags[0]) begin
      word_select = 2'd0;
    end else if (flags[1]) begin
      word_select = 2'd1;
    end else begin
      word_select = 2'd2;
    end
  endfunction

  // The data selects of each lane are registered a cycle ahead from the next
  // state of the send and the dirty flags. Decoded in the cycle itself, the
  // queue's head pointer drove all 256 bits of every entry and reached the
  // lanes' data registers late.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [1:0] select;
      logic       from_queue;
      select = word_select(send_active_next, send_sel_next, dirty_next[i]);
      from_queue = send_active_next && queue_used_next;
      copy_pick[i] <= {!from_queue && select[1], !from_queue && select == 2'd1, !from_queue && select == 2'd0};
      for (int e = 0; e < QUEUE_SLOTS; e++) begin
        for (int k = 0; k < 3; k++) begin
          queue_pick[i][3*e+k] <= from_queue && queue_head_next[e] && send_sel_next == 2'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      ramp_sel_n[i*2 +: 2] <= ~word_select(send_active, send_sel, dirty[i]);
      ramp_data[i*32 +: 32] <= queue_choice[i]
                               | ({32{copy_pick[i][0]}} & gain[i])
                               | ({32{copy_pick[i][1]}} & phase[i])
                               | ({32{copy_pick[i][2]}} & slope[i]);
    end
  end

endmodule
