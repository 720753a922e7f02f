// Residual output under resid_tready stalls: whole blocks, order, DROP_COUNT
module tb_resid_out;
  import ral_pkg::*;

  // core cycles per block at 1.125 GHz and 245.76 Msps
  localparam real PERIOD = HOP * 1125.0 / 245.76;
  localparam int STALL = int'($floor(2.0 * PERIOD));
  localparam int LONG_STALL = int'($floor(4.0 * PERIOD));
  localparam int PHASES = int'($ceil(PERIOD)) + 4;
  localparam int BURST = 2 * N + 1;

  logic             clk = 1'b0;
  logic             port_rst = 1'b1;
  logic             rst = 1'b1;
  logic             fft_valid = 1'b0;
  logic             fft_first = 1'b0;
  logic             fft_inverse = 1'b0;
  logic [FFT_W-1:0] fft_re = '0;
  logic [FFT_W-1:0] fft_im = '0;
  logic [31:0]      resid_tdata;
  logic             resid_tvalid;
  logic             resid_tready = 1'b1;
  logic [31:0]      drop_count;

  top_resid_out u_dut (
    .clk, .rst, .port_rst, .scan_en(1'b0),
    .fft_valid, .fft_first, .fft_inverse, .fft_re, .fft_im,
    .resid_tdata, .resid_tvalid, .resid_tready, .drop_count);

  always #0.5 clk = !clk;

  // The unit reset is a registered copy of the port reset, as in the datapath
  always @(posedge clk) begin
    rst <= port_rst;
  end

  // Sample contents
  function automatic logic [15:0] sample_re(int id, int word);
    return {~id[7:0], word[7:0]};
  endfunction

  function automatic logic [15:0] sample_im(int id);
    return id[15:0];
  endfunction

  function automatic int bit_reverse(int value, int bits);
    int result = 0;
    for (int i = 0; i < bits; i++) begin
      result[bits-1-i] = value[i];
    end
    return result;
  endfunction

  // The engine's output is 4x the sample, which the unit rounds back
  function automatic logic [FFT_W-1:0] engine_value(logic [15:0] sample);
    return FFT_W'(signed'(sample)) << 2;
  endfunction

  // Engine output
  // A block's burst starts at floor(b * PERIOD), so starts are 2N + 4 or
  // 2N + 5 cycles apart at N = 16. Inputs change on the falling edge.
  int  cycle = 0;
  int  blocks_in = 0;
  int  burst_position = -1;
  int  burst_id = 0;
  bit  engine_on = 1'b0;
  real next_start = 0.0;
  int  next_id = 1;

  always @(negedge clk) begin
    cycle++;
    if (burst_position < 0 && engine_on && real'(cycle) >= next_start) begin
      burst_position = 0;
      burst_id = next_id;
      next_id++;
      next_start += PERIOD;
    end

    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_inverse = 1'b0;
    fft_re = FFT_W'($urandom);
    fft_im = FFT_W'($urandom);

    if (burst_position >= 0) begin
      if (burst_position < N) begin
        fft_valid = 1'b1;
        fft_first = (burst_position == 0);
      end else if (burst_position > N) begin
        automatic int position = burst_position - N - 1;
        automatic int time_index = bit_reverse(position, LOG_N);
        fft_valid = 1'b1;
        fft_inverse = 1'b1;
        fft_first = (position == 0);
        if (time_index >= HOP) begin
          fft_re = engine_value(sample_re(burst_id, time_index - HOP));
          fft_im = engine_value(sample_im(burst_id));
        end
      end

      burst_position++;
      if (burst_position == BURST) begin
        burst_position = -1;
        blocks_in++;
      end
    end
  end

  // Output check
  int errors = 0;
  int blocks_out = 0;
  int missing = 0;
  int last_id = 0;
  int word_expected = 0;
  int current_id = 0;
  bit held_before = 1'b0;
  logic [31:0] data_before;

  always @(posedge clk) begin
    if (!port_rst) begin
      if (held_before && !(resid_tvalid && resid_tdata == data_before)) begin
        errors++;
        $display("ERROR cycle %0d: resid_tdata or resid_tvalid changed while resid_tready was 0", cycle);
      end
      held_before = resid_tvalid && !resid_tready;
      data_before = resid_tdata;

      if (resid_tvalid && resid_tready) begin
        automatic int id = int'(resid_tdata[31:16]);
        automatic int word = int'(resid_tdata[7:0]);
        if (word_expected == 0) begin
          if (id <= last_id) begin
            errors++;
            $display("ERROR cycle %0d: block %0d after block %0d", cycle, id, last_id);
          end else begin
            missing += id - last_id - 1;
          end
          current_id = id;
          last_id = id;
        end
        if (id != current_id || word != word_expected ||
            resid_tdata[15:0] != sample_re(current_id, word_expected)) begin
          errors++;
          $display("ERROR cycle %0d: beat %08h, expected block %0d sample %0d", cycle,
                   resid_tdata, current_id, word_expected);
        end
        word_expected = (word_expected == HOP - 1) ? 0 : word_expected + 1;
        if (word_expected == 0) begin
          blocks_out++;
        end
      end
    end
  end

  // Stalls
  int stalls = 0;
  int stall_failures = 0;
  int long_drops = 0;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // The beat of sample 'word' moves at the next rising edge
  task automatic wait_beat(int word);
    do begin
      @(negedge clk);
    end while (!(resid_tvalid && resid_tready && int'(resid_tdata[7:0]) == word));
  endtask

  task automatic hold_ready(int length);
    resid_tready = 1'b0;
    cycles(length);
    resid_tready = 1'b1;
  endtask

  // Stalls one period apart, then four periods of ready to drain, then
  // compare the counts
  task automatic check_stall(string name, int length, int count, bit expect_drop);
    automatic int drops_before = int'(drop_count);
    automatic int missing_before = missing;
    automatic int drops;
    for (int i = 0; i < count; i++) begin
      if (i > 0) begin
        cycles(int'(PERIOD));
      end
      hold_ready(length);
    end
    cycles(int'(4.0 * PERIOD));
    drops = int'(drop_count) - drops_before;
    stalls++;
    if (drops != missing - missing_before) begin
      errors++;
      $display("ERROR %s: DROP_COUNT rose by %0d, %0d blocks missing", name, drops,
               missing - missing_before);
    end
    if (expect_drop && drops == 0) begin
      stall_failures++;
      $display("ERROR %s: a stall of %0d cycles dropped no block", name, length);
    end
    if (!expect_drop && (drops != 0 || missing != missing_before)) begin
      stall_failures++;
      $display("ERROR %s: a stall of %0d cycles dropped %0d blocks", name, length, drops);
    end
    if (expect_drop) begin
      long_drops += drops;
    end
  endtask

  initial begin
    $display("tb_resid_out: N = %0d, block period %.2f cycles, stall %0d, long stall %0d",
             N, PERIOD, STALL, LONG_STALL);
    cycles(5);
    port_rst = 1'b0;
    cycles(3);
    next_start = real'(cycle) + 1.0;
    engine_on = 1'b1;
    cycles(int'(6.0 * PERIOD));

    // Two periods from an idle port, k cycles after a block has left
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < PHASES; k++) begin
        wait_beat(HOP - 1);
        cycles(1 + k);
        check_stall($sformatf("idle k = %0d round %0d", k, round), STALL, 1, 1'b0);
      end
    end

    // Two periods from a busy port, after sample j of a block has moved
    for (int round = 0; round < 4; round++) begin
      for (int j = 0; j < HOP; j++) begin
        wait_beat(j);
        cycles(1);
        check_stall($sformatf("busy j = %0d round %0d", j, round), STALL, 1, 1'b0);
      end
    end

    // Two stalls of two periods with one period between them
    for (int k = 0; k < PHASES; k += 3) begin
      wait_beat(HOP - 1);
      cycles(1 + k);
      check_stall($sformatf("two stalls k = %0d", k), STALL, 2, 1'b0);
    end

    // Four periods must drop whole blocks
    for (int k = 0; k < PHASES; k += 5) begin
      wait_beat(HOP - 1);
      cycles(1 + k);
      check_stall($sformatf("long k = %0d", k), LONG_STALL, 1, 1'b1);
    end
    wait_beat(HOP / 2);
    cycles(1);
    check_stall("long busy", LONG_STALL, 1, 1'b1);

    // Random ready, then drain with the engine stopped
    for (int i = 0; i < int'(20.0 * PERIOD); i++) begin
      resid_tready = ($urandom_range(99) < 60);
      cycles(1);
    end
    resid_tready = 1'b1;
    engine_on = 1'b0;
    cycles(BURST + int'(4.0 * PERIOD));

    if (int'(drop_count) != missing) begin
      errors++;
      $display("ERROR DROP_COUNT %0d, blocks missing from the output %0d", drop_count, missing);
    end
    if (blocks_in != blocks_out + int'(drop_count)) begin
      errors++;
      $display("ERROR %0d blocks in, %0d out, DROP_COUNT %0d", blocks_in, blocks_out, drop_count);
    end
    if (word_expected != 0 || resid_tvalid) begin
      errors++;
      $display("ERROR the output did not drain");
    end

    $display("tb_resid_out: %0d stalls, %0d blocks in, %0d out, DROP_COUNT %0d (%0d in long stalls)",
             stalls, blocks_in, blocks_out, drop_count, long_drops);
    if (errors == 0 && stall_failures == 0) begin
      $display("PASS tb_resid_out N = %0d", N);
      $finish;
    end else begin
      $display("FAIL tb_resid_out N = %0d: %0d stalls lost blocks or kept them, %0d other errors",
               N, stall_failures, errors);
      $fatal(1);
    end
  end

endmodule
