// Combiner: R(p) = D(p) - sum of the lane spectra Y_i(p), for every bin
// position p of every block. The main spectrum D leaves the engine long before
// the lane bins arrive, so it waits in one of two N-word lines chosen by
// block parity. R goes back to the lanes and is kept in position order in one
// of INVERSE_LAG N-word lines. The engine's inverse slot of a later block
// reads a line through a bit-reversed reorder, so it gets R in natural bin
// order.

module top_combiner
  import ral_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   blk_start,

  // lane spectra, zero for a lane that sent no bin
  input  logic [LANES*FFT_W-1:0] y_re,
  input  logic [LANES*FFT_W-1:0] y_im,

  // residual spectrum to the lanes
  output logic                   r_valid,
  output logic [FFT_W-1:0]       r_re,
  output logic [FFT_W-1:0]       r_im,

  // engine output
  input  logic                   fft_valid,
  input  logic                   fft_first,
  input  logic                   fft_inverse,
  input  logic [FFT_W-1:0]       fft_re,
  input  logic [FFT_W-1:0]       fft_im,

  // inverse input
  output logic                   inv_valid,
  output logic                   inv_first,
  output logic [FFT_W-1:0]       inv_re,
  output logic [FFT_W-1:0]       inv_im
);

  localparam int WORD_W = 2 * FFT_W;
  localparam int LAG_W = $clog2(INVERSE_LAG);

  // Y(0) is at the port in cycle LANE_Y_LATENCY + 2 after the start. Its D
  // is read in the same cycle, so that it meets the half sums one level up.
  localparam int BIN_GO = LANE_Y_LATENCY + 1;
  localparam int TIMER_W = $clog2(BIN_GO + 1);

  // The inverse reads its R line one cycle and the reorder's latency before
  // the samples enter the engine in cycles N+4 to 2N+3.
  localparam int REORDER_LATENCY = reorder_latency();
  localparam int INVERSE_GO = N + 2 - REORDER_LATENCY;
  localparam int SLOT_W = $clog2(INVERSE_GO + 2);

  // delay lines of the reorder, whose output register takes the place of the
  // read register
  function automatic int reorder_latency();
    int total;
    total = 0;
    for (int swap = 0; swap < LOG_N / 2; swap++) begin
      total += (1 << (LOG_N - 1 - swap)) - (1 << swap);
    end
    return total;
  endfunction

  // Block bookkeeping
  logic             next_parity;
  logic [LAG_W-1:0] next_lag_index;
  logic [LAG_W-1:0] lag_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_parity <= 1'b0;
      next_lag_index <= '0;
    end else if (blk_start) begin
      next_parity <= !next_parity;
      next_lag_index <= (next_lag_index == LAG_W'(INVERSE_LAG - 1)) ? '0 : next_lag_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_start) begin
      lag_index <= next_lag_index;
    end
  end

  // Bin timers, one per block parity
  // A block's lane bins arrive more than one start spacing after its start,
  // so two blocks can be waiting for their bins at once.
  logic [1:0]         timer_run;
  logic [TIMER_W-1:0] timer_count [2];
  logic [LAG_W-1:0]   timer_lag [2];
  logic [1:0]         timer_go;
  logic [LAG_W-1:0]   go_lag;

  for (genvar parity = 0; parity < 2; parity++) begin : g_timer
    assign timer_go[parity] = timer_run[parity] && (timer_count[parity] == TIMER_W'(BIN_GO));

    always_ff @(posedge clk) begin
      if (rst) begin
        timer_run[parity] <= 1'b0;
      end else if (blk_start && (next_parity == 1'(parity))) begin
        timer_run[parity] <= 1'b1;
      end else if (timer_go[parity]) begin
        timer_run[parity] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (blk_start && (next_parity == 1'(parity))) begin
        timer_count[parity] <= TIMER_W'(1);
        timer_lag[parity] <= next_lag_index;
      end else if (timer_run[parity]) begin
        timer_count[parity] <= timer_count[parity] + 1'b1;
      end
    end
  end

  assign go_lag = timer_go[1] ? timer_lag[1] : timer_lag[0];

  // Bin sequence
  logic             bin_run;
  logic [LOG_N:0]   bin_cycle;
  logic             bin_parity;
  logic [LAG_W-1:0] bin_lag;
  logic             bin_read;
  logic             subtract_valid;
  logic [LAG_W-1:0] subtract_lag;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_run <= 1'b0;
    end else if (|timer_go) begin
      bin_run <= 1'b1;
    end else if (bin_cycle == (LOG_N + 1)'(2 * N - 1)) begin
      bin_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|timer_go) begin
      bin_cycle <= '0;
      bin_parity <= timer_go[1];
      bin_lag <= go_lag;
    end else if (bin_run) begin
      bin_cycle <= bin_cycle + 1'b1;
    end
  end

  assign bin_read = bin_run && !bin_cycle[0];

  logic             read_valid;
  logic             compress_valid;
  logic [LAG_W-1:0] read_lag;
  logic [LAG_W-1:0] compress_lag;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      compress_valid <= 1'b0;
      subtract_valid <= 1'b0;
    end else begin
      read_valid <= bin_read;
      compress_valid <= read_valid;
      subtract_valid <= compress_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_lag <= bin_lag;
    compress_lag <= read_lag;
    subtract_lag <= compress_lag;
  end

  // Lane sum tree
  // The sums stay in carry-save form, so each stage of the tree holds two or
  // three full-adder levels and the rest of the cycle is left for the wires
  // from the lanes. Only the third stage propagates carries, in two halves
  // side by side, and the last picks the high half.
  localparam int SUM_W = FFT_W + 4;
  localparam int LOW_W = SUM_W / 2;
  localparam int HIGH_W = SUM_W - LOW_W;

  // 3:2 compressor, exact modulo 2^SUM_W
  function automatic logic [2*SUM_W-1:0] compress(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                   input logic [SUM_W-1:0] c);
    logic [SUM_W-1:0] sum;
    logic [SUM_W-1:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[SUM_W-2:0], 1'b0, sum};
  endfunction

  function automatic logic [2*SUM_W-1:0] compress_four(input logic [SUM_W-1:0] a, input logic [SUM_W-1:0] b,
                                                        input logic [SUM_W-1:0] c, input logic [SUM_W-1:0] d);
    logic [2*SUM_W-1:0] first;
    first = compress(a, b, c);
    return compress(first[SUM_W-1:0], first[2*SUM_W-1:SUM_W], d);
  endfunction

  function automatic logic [SUM_W-1:0] widen(input logic [FFT_W-1:0] value);
    return SUM_W'($signed(value));
  endfunction

  // Four lanes of each half to two vectors
  logic [SUM_W-1:0] half_sum_re [2][2];
  logic [SUM_W-1:0] half_sum_im [2][2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge clk) begin
      {half_sum_re[half][1], half_sum_re[half][0]} <= compress_four(widen(y_re[FFT_W*(4*half)+:FFT_W]),
                                                                    widen(y_re[FFT_W*(4*half+1)+:FFT_W]),
                                                                    widen(y_re[FFT_W*(4*half+2)+:FFT_W]),
                                                                    widen(y_re[FFT_W*(4*half+3)+:FFT_W]));
      {half_sum_im[half][1], half_sum_im[half][0]} <= compress_four(widen(y_im[FFT_W*(4*half)+:FFT_W]),
                                                                    widen(y_im[FFT_W*(4*half+1)+:FFT_W]),
                                                                    widen(y_im[FFT_W*(4*half+2)+:FFT_W]),
                                                                    widen(y_im[FFT_W*(4*half+3)+:FFT_W]));
    end
  end

  // D buffers
  // Each parity's buffer is a shift line on one clock gate. It moves with
  // every write and every read, and a block's N writes are all done before
  // its first read, so D leaves the head in the order it came in. Every word
  // of a line holds the inverse of the word behind it, because the kit's flop
  // has only an inverted output and a plain copy would need an inverter a
  // bit. With N even the head holds D as it came.
  logic              d_parity;
  logic              d_write_parity;
  logic              d_write;
  logic [WORD_W-1:0] d_head [2];
  logic [WORD_W-1:0] d_read;

  assign d_write = fft_valid && !fft_inverse;
  assign d_write_parity = fft_first ? !next_parity : d_parity;

  always_ff @(posedge clk) begin
    if (d_write) begin
      d_parity <= d_write_parity;
    end
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_d_buffer
    logic              line_clk;
    logic [WORD_W-1:0] line [N];

    ral_clock_gate u_gate (
      .clk       (clk),
      .enable    ((d_write && (d_write_parity == 1'(parity))) || (bin_read && (bin_parity == 1'(parity)))),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line[N-1] <= ~{fft_im, fft_re};
      for (int word = 0; word < N - 1; word++) begin
        line[word] <= ~line[word+1];
      end
    end

    assign d_head[parity] = line[0];
  end

  always_ff @(posedge clk) begin
    d_read <= d_head[bin_parity];
  end

  // Residual spectrum
  // D - S = D + ~S00 + ~S01 + ~S10 + ~S11 + 4 for the four half vectors.
  // Three 3:2 steps bring the five operands to two vectors, and each leaves
  // a carry vector with a free bit 0 that takes one of the ones. The low
  // add's carry input takes the fourth. The next stage adds the low half and
  // the high half for either carry from it, and the last only picks one.
  logic [SUM_W-1:0]        diff_re [2];
  logic [SUM_W-1:0]        diff_im [2];
  logic [LOW_W:0]          low_re;
  logic [LOW_W:0]          low_im;
  logic [2*HIGH_W-1:0]     high_re;
  logic [2*HIGH_W-1:0]     high_im;
  logic signed [SUM_W-1:0] difference_re;
  logic signed [SUM_W-1:0] difference_im;
  logic [FFT_W-1:0]        residual_re;
  logic [FFT_W-1:0]        residual_im;

  function automatic logic [2*SUM_W-1:0] compress_difference(input logic [FFT_W-1:0] d,
                                                             input logic [SUM_W-1:0] half00,
                                                             input logic [SUM_W-1:0] half01,
                                                             input logic [SUM_W-1:0] half10,
                                                             input logic [SUM_W-1:0] half11);
    logic [2*SUM_W-1:0] step;
    step = compress(widen(d), ~half00, ~half01);
    step = compress(step[SUM_W-1:0], step[2*SUM_W-1:SUM_W] | SUM_W'(1), ~half10);
    step = compress(step[SUM_W-1:0], step[2*SUM_W-1:SUM_W] | SUM_W'(1), ~half11);
    return {step[2*SUM_W-1:SUM_W] | SUM_W'(1), step[SUM_W-1:0]};
  endfunction

  always_ff @(posedge clk) begin
    {diff_re[1], diff_re[0]} <= compress_difference(d_read[FFT_W-1:0], half_sum_re[0][0], half_sum_re[0][1],
                                                    half_sum_re[1][0], half_sum_re[1][1]);
    {diff_im[1], diff_im[0]} <= compress_difference(d_read[WORD_W-1:FFT_W], half_sum_im[0][0], half_sum_im[0][1],
                                                    half_sum_im[1][0], half_sum_im[1][1]);
  end

  function automatic logic [LOW_W+2*HIGH_W:0] add_halves(input logic [SUM_W-1:0] first,
                                                         input logic [SUM_W-1:0] second);
    logic [LOW_W:0]    low;
    logic [HIGH_W-1:0] high_carry;
    logic [HIGH_W-1:0] high_plain;
    low = (LOW_W+1)'(first[LOW_W-1:0]) + (LOW_W+1)'(second[LOW_W-1:0]) + (LOW_W+1)'(1);
    high_plain = first[SUM_W-1:LOW_W] + second[SUM_W-1:LOW_W];
    high_carry = first[SUM_W-1:LOW_W] + second[SUM_W-1:LOW_W] + HIGH_W'(1);
    return {high_carry, high_plain, low};
  endfunction

  always_ff @(posedge clk) begin
    {high_re, low_re} <= add_halves(diff_re[0], diff_re[1]);
    {high_im, low_im} <= add_halves(diff_im[0], diff_im[1]);
  end

  assign difference_re = {low_re[LOW_W] ? high_re[2*HIGH_W-1:HIGH_W] : high_re[HIGH_W-1:0], low_re[LOW_W-1:0]};
  assign difference_im = {low_im[LOW_W] ? high_im[2*HIGH_W-1:HIGH_W] : high_im[HIGH_W-1:0], low_im[LOW_W-1:0]};

  function automatic logic [FFT_W-1:0] saturate(input logic signed [SUM_W-1:0] value);
    if (value[SUM_W-1:FFT_W-1] == '0 || value[SUM_W-1:FFT_W-1] == '1) begin
      saturate = value[FFT_W-1:0];
    end else begin
      saturate = {value[SUM_W-1], {(FFT_W-1){!value[SUM_W-1]}}};
    end
  endfunction

  assign residual_re = saturate(difference_re);
  assign residual_im = saturate(difference_im);

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= subtract_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_re <= residual_re;
    r_im <= residual_im;
  end

  // R lines
  // Like the D lines, each moves with its block's writes and later with the
  // inverse reads, which come after all N writes, and alternate words are
  // inverted. A line is written from the R register, a cycle after R is
  // sent, so the subtraction drives only that register.
  logic [LAG_W-1:0]       r_lag;
  logic [INVERSE_LAG-1:0] r_full;
  logic [WORD_W-1:0]      r_head [INVERSE_LAG];
  logic [SLOT_W-1:0]      slot_count;
  logic                   inverse_go;
  logic                   inverse_read;
  logic [LOG_N-1:0]       inverse_index;

  always_ff @(posedge clk) begin
    r_lag <= subtract_lag;
  end

  for (genvar lag = 0; lag < INVERSE_LAG; lag++) begin : g_r_buffer
    logic              line_clk;
    logic [WORD_W-1:0] line [N];

    ral_clock_gate u_gate (
      .clk       (clk),
      .enable    ((r_valid && (r_lag == LAG_W'(lag))) || (inverse_read && (lag_index == LAG_W'(lag)))),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line[N-1] <= ~{r_im, r_re};
      for (int word = 0; word < N - 1; word++) begin
        line[word] <= ~line[word+1];
      end
    end

    assign r_head[lag] = line[0];

    // A line is full from its block's bins to the inverse slot that reads
    // it. The first INVERSE_LAG slots after reset find their line empty and
    // leave the engine idle.
    always_ff @(posedge clk) begin
      if (rst) begin
        r_full[lag] <= 1'b0;
      end else if (|timer_go && (go_lag == LAG_W'(lag))) begin
        r_full[lag] <= 1'b1;
      end else if (inverse_go && (lag_index == LAG_W'(lag))) begin
        r_full[lag] <= 1'b0;
      end
    end
  end

  // Inverse slot
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
    end else if (blk_start) begin
      slot_count <= SLOT_W'(1);
    end else if (slot_count != '0 && slot_count != SLOT_W'(INVERSE_GO + 1)) begin
      slot_count <= slot_count + 1'b1;
    end
  end

  assign inverse_go = slot_count == SLOT_W'(INVERSE_GO);

  always_ff @(posedge clk) begin
    if (rst) begin
      inverse_read <= 1'b0;
    end else if (inverse_go) begin
      inverse_read <= r_full[lag_index];
    end else if (inverse_index == LOG_N'(N - 1)) begin
      inverse_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_go) begin
      inverse_index <= '0;
    end else if (inverse_read) begin
      inverse_index <= inverse_index + 1'b1;
    end
  end

  top_bit_reverse #(
    .BITS  (LOG_N),
    .WIDTH (WORD_W)
  ) u_reorder (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (inverse_read),
    .in_first  (inverse_index == '0),
    .in_data   (r_head[lag_index]),
    .out_valid (inv_valid),
    .out_first (inv_first),
    .out_data  ({inv_im, inv_re})
  );

endmodule
