// Accumulator window reads between back-to-back bursts

module tb_accum_window;
  import ral_pkg::*;

  localparam int P_ARRIVAL = 4 + LANE_Y_LATENCY + TOP_COMBINE_DELAY + LANE_XSP_DELAY;
  localparam int MAX_BLOCKS = 512;
  localparam int MAX_WAIT = 2 * N + 8;
  localparam int HANG_LIMIT = 1000;
  localparam int FIRST_START = 300;

  logic clk = 0;
  logic rst = 1;
  logic scan_en = 0;
  always #1 clk = !clk;

  logic                   blk_start;
  logic [3:0]             leak_shift;
  logic [LANES*XSP_W-1:0] xsp_p;
  logic                   window_req;
  logic [2:0]             window_lane;
  logic                   window_part;
  logic [5:0]             window_bin;
  logic                   window_ack;
  logic [ACC_W-1:0]       window_data;
  logic                   c_valid;
  logic [LOG_N-1:0]       c_bin;
  logic [LANES*ACC_W-1:0] c_value;

  top_accum u_accum (.*);

  // schedule: each case line gives a count of blocks, their start spacing and leak shift
  int     blocks = 0;
  int     leak [MAX_BLOCKS];
  longint start_cycle [MAX_BLOCKS];

  // model[k] is C after k completed blocks
  logic [ACC_W-1:0] model [MAX_BLOCKS + 1][N][LANES][2];

  int     errors = 0;
  longint cycle = 0;

  function automatic logic [XSP_W-1:0] correlation(int b, int p, int i, int r);
    logic [31:0] x;
    x = 32'(b) * 32'h9E3779B1 ^ 32'((p * LANES + i) * 2 + r + 1) * 32'h85EBCA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    if (x[31:29] == 3'd0) begin
      return '0;
    end
    if (b % 5 == 0) begin
      return x[XSP_W-1:0];
    end
    return XSP_W'($signed(x[19:0]));
  endfunction

  function automatic logic [ACC_W-1:0] accumulate(logic [ACC_W-1:0] c, logic [XSP_W-1:0] p, int s);
    longint sum;
    sum = longint'($signed(c)) - (longint'($signed(c)) >>> s) + longint'($signed(p));
    if (sum > longint'(32'h7FFFFFFF)) begin
      sum = longint'(32'h7FFFFFFF);
    end
    if (sum < -longint'(32'h80000000)) begin
      sum = -longint'(32'h80000000);
    end
    return ACC_W'(sum);
  endfunction

  task automatic load(input string path);
    int fd;
    int count;
    int spacing;
    int shift;
    longint next;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s", path);
      $finish;
    end
    next = FIRST_START;
    while ($fscanf(fd, "%d %d %d", count, spacing, shift) == 3) begin
      for (int k = 0; k < count && blocks < MAX_BLOCKS; k++) begin
        if (blocks > 0) begin
          next += spacing;
        end
        start_cycle[blocks] = next;
        leak[blocks] = shift;
        blocks++;
      end
    end
    $fclose(fd);
  endtask

  task automatic build_model();
    for (int p = 0; p < N; p++)
      for (int i = 0; i < LANES; i++)
        for (int r = 0; r < 2; r++)
          model[0][p][i][r] = '0;
    for (int b = 0; b < blocks; b++)
      for (int p = 0; p < N; p++)
        for (int i = 0; i < LANES; i++)
          for (int r = 0; r < 2; r++)
            model[b + 1][p][i][r] = accumulate(model[b][p][i][r], correlation(b, p, i, r), leak[b]);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Block stimulus as the band registers send it: the real parts of a bin,
  // its imaginary parts in the next cycle, and the leak shift ahead of the burst.
  always @(posedge clk) begin
    blk_start <= 1'b0;
    xsp_p <= '0;
    for (int b = 0; b < blocks; b++) begin
      if (cycle + 1 == start_cycle[b]) begin
        blk_start <= 1'b1;
      end
      if (cycle + 1 == start_cycle[b] + P_ARRIVAL - 3) begin
        leak_shift <= 4'(leak[b]);
      end
      for (int p = 0; p < N; p++) begin
        for (int r = 0; r < 2; r++) begin
          if (cycle + 1 == start_cycle[b] + P_ARRIVAL + 2 * p + r) begin
            for (int i = 0; i < LANES; i++) begin
              xsp_p[i*XSP_W +: XSP_W] <= correlation(b, p, i, r);
            end
          end
        end
      end
    end
  end

  // burst results, the real parts with c_valid and the imaginary parts a cycle later
  int               blocks_done = 0;
  logic             c_second = 1'b0;
  logic [LOG_N-1:0] c_second_bin;
  always @(posedge clk) begin
    c_second <= c_valid;
    if (c_valid) begin
      for (int i = 0; i < LANES; i++) begin
        if (c_value[i*ACC_W +: ACC_W] !== model[blocks_done + 1][c_bin][i][0]) begin
          if (errors < 10) $display("ERROR C.re block %0d bin %0d lane %0d: %h, expected %h", blocks_done, c_bin, i, c_value[i*ACC_W +: ACC_W], model[blocks_done + 1][c_bin][i][0]);
          errors++;
        end
      end
      c_second_bin <= c_bin;
    end
    if (c_second) begin
      for (int i = 0; i < LANES; i++) begin
        if (c_value[i*ACC_W +: ACC_W] !== model[blocks_done + 1][c_second_bin][i][1]) begin
          if (errors < 10) $display("ERROR C.im block %0d bin %0d lane %0d: %h, expected %h", blocks_done, c_second_bin, i, c_value[i*ACC_W +: ACC_W], model[blocks_done + 1][c_second_bin][i][1]);
          errors++;
        end
      end
      if (c_second_bin == LOG_N'(N - 1)) begin
        blocks_done <= blocks_done + 1;
      end
    end
  end

  // The window is driven and sampled at the falling edge. A request set
  // there is seen by the grant at the next rising edge, so that cycle is the
  // request's first. It drops at the falling edge of its acknowledge cycle,
  // so it is low from the next rising edge on, as the request of top_regs is.
  int     reads = 0;
  int     acknowledges = 0;
  logic   hung = 1'b0;
  int     longest = 0;
  logic   offset_seen [MIN_START_SPACING];

  always @(negedge clk) begin
    if (!rst && window_ack) begin
      acknowledges++;
    end
  end

  // offset of a cycle from the burst start of a block followed at the shortest spacing
  function automatic int burst_offset(longint at);
    for (int b = blocks - 2; b >= 0; b--) begin
      if (start_cycle[b] + P_ARRIVAL <= at) begin
        if (start_cycle[b + 1] - start_cycle[b] == MIN_START_SPACING && at - start_cycle[b] - P_ARRIVAL < MIN_START_SPACING) begin
          return int'(at - start_cycle[b] - P_ARRIVAL);
        end
        return -1;
      end
    end
    return -1;
  endfunction

  task automatic window_read(input int lane, input int part, input int bin);
    longint request_cycle;
    int     first_done;
    int     wait_cycles;
    int     offset;
    logic   matched;

    @(negedge clk);
    window_req = 1'b1;
    window_lane = 3'(lane);
    window_part = 1'(part);
    window_bin = 6'(bin);
    request_cycle = cycle;
    first_done = blocks_done;
    offset = burst_offset(request_cycle);
    if (offset >= 0) begin
      offset_seen[offset] = 1'b1;
    end

    while (!window_ack && !hung) begin
      if (cycle - request_cycle > HANG_LIMIT) begin
        $display("ERROR window read lane %0d part %0d bin %0d from cycle %0d not answered after %0d cycles", lane, part, bin, request_cycle, HANG_LIMIT);
        errors++;
        hung = 1'b1;
      end else begin
        @(negedge clk);
      end
    end
    if (hung) begin
      return;
    end

    wait_cycles = int'(cycle - request_cycle);
    if (wait_cycles > longest) begin
      longest = wait_cycles;
    end
    if (wait_cycles > MAX_WAIT) begin
      if (errors < 10) $display("ERROR window read lane %0d part %0d bin %0d from cycle %0d answered after %0d cycles, limit %0d", lane, part, bin, request_cycle, wait_cycles, MAX_WAIT);
      errors++;
    end

    // C as left by a block completed between the request and the answer
    matched = 1'b0;
    for (int k = first_done; k <= blocks_done; k++) begin
      if (window_data === model[k][bin][lane][part]) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      if (errors < 10) $display("ERROR window read lane %0d part %0d bin %0d from cycle %0d: %h, expected %h", lane, part, bin, request_cycle, window_data, model[blocks_done][bin][lane][part]);
      errors++;
    end

    window_req = 1'b0;
    reads++;
  endtask

  initial begin
    string path;
    int    missing;
    longint last_end;
    if (!$value$plusargs("case=%s", path)) path = "accum_window.txt";
    load(path);
    build_model();
    blk_start = 0;
    leak_shift = 0;
    xsp_p = '0;
    window_req = 0;
    window_lane = 0;
    window_part = 0;
    window_bin = 0;
    for (int k = 0; k < MIN_START_SPACING; k++) offset_seen[k] = 1'b0;
    last_end = start_cycle[blocks - 1] + P_ARRIVAL + 2 * N + 8;
    repeat (4) @(posedge clk);
    // Released away from the rising edge, like the top's registered reset.
    @(negedge clk);
    rst <= 0;

    // Reads from the first cycle after reset, through the clear sweep and the
    // bursts. The gaps step through every offset from a burst start.
    for (int k = 0; cycle < last_end && !hung; k++) begin
      window_read(k % LANES, (k / LANES) % 2, (k * 5 + k / (2 * N)) % N);
      repeat ((k * 17) % 41) @(negedge clk);
    end
    if (hung) begin
      $display("FAIL: %0d reads, a read not answered, %0d errors", reads, errors);
    end else begin
      if (blocks_done != blocks) begin
        $display("ERROR %0d bursts seen, expected %0d", blocks_done, blocks);
        errors++;
      end
      missing = 0;
      for (int k = 0; k < MIN_START_SPACING; k++) begin
        if (!offset_seen[k]) missing++;
      end
      if (missing > 0) begin
        $display("ERROR %0d of %0d burst offsets saw no request", missing, MIN_START_SPACING);
        errors++;
      end

      // every word once more while idle
      for (int part = 0; part < 2; part++)
        for (int lane = 0; lane < LANES; lane++)
          for (int bin = 0; bin < N; bin++)
            window_read(lane, part, bin);

      // one acknowledge a read
      repeat (2) @(negedge clk);
      if (acknowledges != reads) begin
        $display("ERROR %0d acknowledges for %0d reads", acknowledges, reads);
        errors++;
      end

      $display("%s: %0d blocks, %0d reads, longest wait %0d cycles, %0d errors", errors == 0 ? "PASS" : "FAIL", blocks_done, reads, longest, errors);
    end
    $finish;
  end

endmodule
