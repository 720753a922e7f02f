// Cross-spectrum accumulators. Two 64x256 SRAMs hold C for all lanes, real
// parts in one and imaginary parts in the other, one bin position a word. Each
// block start arms a timer, and when the lanes' P(0) is due the burst reads
// bin p, applies the leak, adds P and writes it back, one read and one write
// per bin on alternate cycles. The imaginary SRAM runs one cycle behind the
// real one, so both parts share one read register, one set of leak units and
// one result register. The leak's shift and the row of full adders that
// joins C, the leak and P work in the SRAM read cycle, and the carry chain in
// the next. The result register holds the sum with its overflow, and the
// clamp is applied on its way out. The register window reads between bursts.

module top_accum
  import ral_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   blk_start,
  input  logic [3:0]             leak_shift,

  // correlations from the band registers, the real parts of a bin in one
  // cycle and its imaginary parts in the next, zero in every other cycle
  input  logic [LANES*XSP_W-1:0] xsp_p,

  // register window
  input  logic                   window_req,
  input  logic [2:0]             window_lane,
  input  logic                   window_part,
  input  logic [5:0]             window_bin,
  output logic                   window_ack,
  output logic [ACC_W-1:0]       window_data,

  // new accumulator values, real parts in the c_valid cycle and imaginary
  // parts in the next
  output logic                   c_valid,
  output logic [LOG_N-1:0]       c_bin,
  output logic [LANES*ACC_W-1:0] c_value
);

  // P(0) reaches this module at this cycle after blk_start: band register to
  // the lanes, the lane's spectrum latency, band register, combiner, band
  // register, the lane's correlator and the band register back. It is used
  // a cycle later, from the register here, together with its read word.
  localparam int P_ARRIVAL = 4 + LANE_Y_LATENCY + TOP_COMBINE_DELAY + LANE_XSP_DELAY;
  localparam int READ_OFFSET = P_ARRIVAL;
  localparam int WRITE_DELAY = 3;
  localparam int BURST_LENGTH = 2 * N + WRITE_DELAY - 1;
  localparam int TIMERS = (READ_OFFSET + MIN_START_SPACING - 1) / MIN_START_SPACING;
  localparam int TIMER_W = $clog2(READ_OFFSET + 1);
  localparam int PHASE_COUNT_W = $clog2(BURST_LENGTH + 1);
  localparam int TIMER_INDEX_W = (TIMERS > 1) ? $clog2(TIMERS) : 1;

  logic [TIMER_W-1:0]       timer [TIMERS];
  logic [TIMERS-1:0]        timer_busy;
  logic [TIMER_INDEX_W-1:0] timer_next;
  logic [TIMERS-1:0]        timer_done;
  logic                     burst_go;
  logic                     burst_active;
  logic [PHASE_COUNT_W-1:0]       phase;
  logic                     clearing;
  logic [5:0]               clear_address;

  logic                     sram_re_enable;
  logic                     sram_re_write;
  logic [5:0]               sram_re_address;
  logic                     sram_im_enable;
  logic                     sram_im_write;
  logic [5:0]               sram_im_address;
  logic [255:0]             sram_wdata;
  logic [255:0]             read_re;
  logic [255:0]             read_im;

  logic                     rmw_read;
  logic                     rmw_write;
  logic                     rmw_read_im;
  logic                     rmw_write_im;
  logic [LOG_N-1:0]         read_bin;
  logic [LOG_N-1:0]         write_bin;
  logic [LOG_N-1:0]         read_bin_im;
  logic [LOG_N-1:0]         write_bin_im;
  logic [LOG_N-1:0]         read_bin_q;
  logic [LOG_N-1:0]         leak_bin_q;
  logic                     load_read;
  logic                     load_leak;
  logic                     load_sum;
  logic [LANES*ACC_W-1:0]   read_word;
  logic [3:0]               shift_held [LANES];
  logic [LANES*XSP_W-1:0]   p_n;
  logic [ACC_W:0]           partial_n [LANES];
  logic [ACC_W:1]           carry_n [LANES];
  logic [LANES*ACC_W-1:0]   c_value_n;
  logic [LANES-1:0]         c_over;
  logic [LANES-1:0]         c_negative;
  logic [LANES*ACC_W-1:0]   update;
  logic [LANES-1:0]         update_over;
  logic [LANES-1:0]         update_negative;
  logic [LANES-1:0]         read_real;

  logic                     window_grant;
  logic                     window_pending;
  logic                     window_held;
  logic                     window_part_q;
  logic [2:0]               window_lane_q;

  // Block timers. A count runs on while its timer is idle, which is harmless
  // because only a busy timer ends, and keeps the reset off the counts.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TIMERS; t++) begin
      if (blk_start && timer_next == TIMER_INDEX_W'(t)) begin
        timer[t] <= TIMER_W'(READ_OFFSET - 1);
      end else begin
        timer[t] <= timer[t] - TIMER_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_busy <= '0;
      timer_next <= '0;
    end else begin
      for (int t = 0; t < TIMERS; t++) begin
        if (blk_start && timer_next == TIMER_INDEX_W'(t)) begin
          timer_busy[t] <= 1'b1;
        end else if (timer_done[t]) begin
          timer_busy[t] <= 1'b0;
        end
      end
      if (blk_start) begin
        timer_next <= (timer_next == TIMER_INDEX_W'(TIMERS - 1)) ? '0 : timer_next + TIMER_INDEX_W'(1);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TIMERS; t++) begin
      timer_done[t] = timer_busy[t] && (timer[t] == TIMER_W'(1));
    end
  end

  // burst phase: reads at even phases, writes WRITE_DELAY later
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_go <= 1'b0;
      burst_active <= 1'b0;
    end else begin
      burst_go <= (timer_done != '0);
      if (burst_go) begin
        burst_active <= 1'b1;
        phase <= PHASE_COUNT_W'(1);
      end else if (burst_active) begin
        phase <= phase + PHASE_COUNT_W'(1);
        if (phase == PHASE_COUNT_W'(BURST_LENGTH)) begin
          burst_active <= 1'b0;
        end
      end
    end
  end

  assign rmw_read = burst_go || (burst_active && !phase[0] && phase < PHASE_COUNT_W'(2 * N));
  assign read_bin = burst_go ? '0 : phase[LOG_N:1];
  assign rmw_write = burst_active && phase[0] && phase >= PHASE_COUNT_W'(WRITE_DELAY);
  assign write_bin = LOG_N'((phase - PHASE_COUNT_W'(WRITE_DELAY)) >> 1);

  // the imaginary SRAM follows a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_read_im <= 1'b0;
      rmw_write_im <= 1'b0;
    end else begin
      rmw_read_im <= rmw_read;
      rmw_write_im <= rmw_write;
    end
  end

  always_ff @(posedge clk) begin
    read_bin_im <= read_bin;
    write_bin_im <= write_bin;
  end

  // clear after reset, because the SRAMs keep their contents
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 6'd1;
      if (clear_address == 6'(N - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // A window read takes a cycle in which the burst uses neither SRAM, since
  // the window and the burst share the read word and its select. A burst
  // uses an SRAM in every cycle from burst_go to its last imaginary write,
  // the last cycle of burst_active. At the shortest start spacing the
  // timer_done cycle is then the only free cycle of a block.
  assign window_grant = window_req && !window_pending && !window_held && !window_ack && !clearing && !burst_active && !burst_go;

  // SRAM ports
  always_comb begin
    sram_re_enable = 1'b0;
    sram_re_write = 1'b0;
    sram_re_address = '0;
    if (clearing) begin
      sram_re_enable = 1'b1;
      sram_re_write = 1'b1;
      sram_re_address = clear_address;
    end else if (rmw_read) begin
      sram_re_enable = 1'b1;
      sram_re_address = 6'(read_bin);
    end else if (rmw_write) begin
      sram_re_enable = 1'b1;
      sram_re_write = 1'b1;
      sram_re_address = 6'(write_bin);
    end else if (window_grant && !window_part) begin
      sram_re_enable = 1'b1;
      sram_re_address = window_bin;
    end
  end

  always_comb begin
    sram_im_enable = 1'b0;
    sram_im_write = 1'b0;
    sram_im_address = '0;
    if (clearing) begin
      sram_im_enable = 1'b1;
      sram_im_write = 1'b1;
      sram_im_address = clear_address;
    end else if (rmw_read_im) begin
      sram_im_enable = 1'b1;
      sram_im_address = 6'(read_bin_im);
    end else if (rmw_write_im) begin
      sram_im_enable = 1'b1;
      sram_im_write = 1'b1;
      sram_im_address = 6'(write_bin_im);
    end else if (window_grant && window_part) begin
      sram_im_enable = 1'b1;
      sram_im_address = window_bin;
    end
  end

  // c_value is zero from reset until the first burst, so the clear sweep
  // writes it as it stands.
  assign sram_wdata = c_value;

  ral_sram_64x256 u_sram_re (
    .clk        (clk),
    .enable     (sram_re_enable),
    .write      (sram_re_write),
    .address    (sram_re_address),
    .write_data (sram_wdata),
    .read_data  (read_re)
  );

  ral_sram_64x256 u_sram_im (
    .clk        (clk),
    .enable     (sram_im_enable),
    .write      (sram_im_write),
    .address    (sram_im_address),
    .write_data (sram_wdata),
    .read_data  (read_im)
  );

  // Read-modify-write pipeline. The real part of bin p is read in cycle R,
  // its imaginary part in R+1. The full adders take each part in the cycle
  // after its read, the carry chains the real part in R+2 and the imaginary
  // part in R+3, and each part goes back to its SRAM from the result register
  // a cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_read <= 1'b0;
      load_leak <= 1'b0;
      load_sum <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      load_read <= rmw_read;
      load_leak <= load_read;
      load_sum <= load_leak;
      c_valid <= load_leak;
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_read) begin
      read_bin_q <= read_bin;
    end
    if (load_read) begin
      leak_bin_q <= read_bin_q;
    end
    if (load_leak) begin
      c_bin <= leak_bin_q;
    end
  end

  // The wide registers load only during a burst, so they sit behind a clock
  // gate instead of holding through a multiplexer. The full-adder row and
  // the result register share the gate, so that the carry chain between
  // them starts and ends on one branch of the clock tree. On two gates, in
  // run 16, the result register's branch arrived about 80 ps before the
  // row's. Each register then loads in one cycle more than it needs, which
  // is harmless: the row after its last imaginary part, and the result
  // before the first real part, when nothing reads it.
  logic burst_clk;

  ral_clock_gate u_burst_gate (
    .clk       (clk),
    .enable    (load_read || load_leak || load_sum || rst),
    .scan_en   (scan_en),
    .gated_clk (burst_clk)
  );

  // The SRAM select is registered a cycle ahead, one copy a lane, because a
  // select decoded from the window flags reached all 256 multiplexers late.
  // A window read needs only its own lane's word, so each copy decodes the
  // lane as well, which also keeps synthesis from merging the copies.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      read_real[i] <= !rst && (rmw_read || (window_grant && !window_part && window_lane == 3'(i)));
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      read_word[i*ACC_W +: ACC_W] = read_real[i] ? read_re[i*ACC_W +: ACC_W] : read_im[i*ACC_W +: ACC_W];
    end
  end

  // Both parts of a bin share one set of leak and sum units, the imaginary
  // parts a cycle after the real ones. The leak shift is sampled ahead of the
  // real part's read word and held over both parts of a bin. Each lane holds
  // its own copy of it, because one register would drive every shifter
  // select of the eight units. The copies reset to values of their own, only
  // so that synthesis keeps them apart; no burst runs before they have
  // sampled the register.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (rst) begin
        shift_held[i] <= 4'(i);
      end else if (!load_read) begin
        shift_held[i] <= leak_shift;
      end
    end
  end

  // The correlations come from the band registers far across the band, so
  // they are registered here before they are used. The real part of a bin is
  // in this register in the cycle of its real read word, the imaginary part a
  // cycle later. This register and the result hold their words inverted, so
  // that the flops pass the plain value on without inverters.
  always_ff @(posedge clk) begin
    p_n <= ~xsp_p;
  end

  // C - asr(C, s) stays within 32 bits for every s, so one more bit holds
  // the sum with P ahead of the clamp. The three terms go through one row of
  // full adders in the read cycle, with the +1 of the negation in the free
  // carry bit, and only the carry chain and the clamp are left for the next.
  always_ff @(posedge burst_clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [ACC_W-1:0] c;
      logic [ACC_W:0]   wide;
      logic [ACC_W:0]   leak;
      logic [ACC_W:0]   extended;
      c = read_word[i*ACC_W +: ACC_W];
      wide = {c[ACC_W-1], c};
      leak = ~($signed(wide) >>> shift_held[i]);
      extended = (ACC_W + 1)'($signed(~p_n[i*XSP_W +: XSP_W]));
      partial_n[i] <= ~(wide ^ leak ^ extended);
      carry_n[i] <= ~((wide[ACC_W-1:0] & leak[ACC_W-1:0]) | (wide[ACC_W-1:0] & extended[ACC_W-1:0]) | (leak[ACC_W-1:0] & extended[ACC_W-1:0]));
    end
  end

  // The sum is registered with its overflow and sign, and the clamp follows
  // the register, so that the add cycle holds only the carry chain.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [ACC_W:0] total;
      total = ~partial_n[i] + {~carry_n[i], 1'b1};
      update[i*ACC_W +: ACC_W] = total[ACC_W-1:0];
      update_over[i] = total[ACC_W] != total[ACC_W-1];
      update_negative[i] = total[ACC_W];
    end
  end

  always_ff @(posedge burst_clk) begin
    if (rst) begin
      c_value_n <= '1;
      c_over <= '0;
      c_negative <= '0;
    end else begin
      c_value_n <= ~update;
      c_over <= update_over;
      c_negative <= update_negative;
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (c_over[i]) begin
        c_value[i*ACC_W +: ACC_W] = {c_negative[i], {(ACC_W - 1){!c_negative[i]}}};
      end else begin
        c_value[i*ACC_W +: ACC_W] = ~c_value_n[i*ACC_W +: ACC_W];
      end
    end
  end

  // window read
  always_ff @(posedge clk) begin
    if (rst) begin
      window_pending <= 1'b0;
      window_held <= 1'b0;
      window_ack <= 1'b0;
    end else begin
      window_pending <= window_grant;
      window_held <= window_pending;
      window_ack <= window_held;
    end
  end

  always_ff @(posedge clk) begin
    if (window_grant) begin
      window_part_q <= window_part;
      window_lane_q <= window_lane;
    end
    if (window_pending) begin
      logic [ACC_W-1:0] word;
      word = '0;
      for (int i = 0; i < LANES; i++) begin
        word = word | ({ACC_W{window_lane_q == 3'(i)}} & read_word[i*ACC_W +: ACC_W]);
      end
      window_data <= word;
    end
  end

endmodule
