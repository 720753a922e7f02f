// Accumulator and tracking loop against the reference model's vectors

module tb_accum_track;
  import ral_pkg::*;

  localparam int P_ARRIVAL = 4 + LANE_Y_LATENCY + TOP_COMBINE_DELAY + LANE_XSP_DELAY;
  localparam int ENTRY = 1 + LANE_RAMP_ENTRY;
  localparam int MAX_BLOCKS = 400;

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
  logic [LANES-1:0]       track_enable;
  logic [5:0]             gain_shift;
  logic [5:0]             phase_shift;
  logic [5:0]             slope_shift;
  logic                   param_write;
  logic [2:0]             param_lane;
  logic [1:0]             param_sel;
  logic [31:0]            param_data;
  logic [31:0]            param_read_data;
  logic [LANES-1:0]       ramp_wr;
  logic [LANES*2-1:0]     ramp_sel;
  logic [LANES*32-1:0]    ramp_data;

  top_accum u_accum (.*);

  top_track u_track (
    .capture_w0      (1'b0),
    .param_read_lane (param_lane),
    .param_read_sel  (param_sel),
    .*
  );

  // vectors
  logic [31:0] config_words [5 + 3 * LANES];
  int          blocks;
  int          leak [MAX_BLOCKS];
  int          spacing [MAX_BLOCKS];
  longint      start_cycle [MAX_BLOCKS];
  logic        xv [MAX_BLOCKS][N][LANES];
  logic [23:0] xr [MAX_BLOCKS][N][LANES];
  logic [23:0] xi [MAX_BLOCKS][N][LANES];
  logic [31:0] cr [MAX_BLOCKS][N][LANES];
  logic [31:0] ci [MAX_BLOCKS][N][LANES];
  logic [31:0] pg [MAX_BLOCKS][LANES];
  logic [31:0] pp [MAX_BLOCKS][LANES];
  logic [31:0] ps [MAX_BLOCKS][LANES];

  int errors = 0;
  longint cycle = 0;
  string dir;

  task automatic load();
    int fd;
    int v;
    $readmemh({dir, "/config.hex"}, config_words);
    blocks = config_words[0];
    fd = $fopen({dir, "/blocks.txt"}, "r");
    for (int b = 0; b < blocks; b++) begin
      v = $fscanf(fd, "%h %h", leak[b], spacing[b]);
    end
    $fclose(fd);
    fd = $fopen({dir, "/xsp.txt"}, "r");
    for (int b = 0; b < blocks; b++)
      for (int p = 0; p < N; p++)
        for (int i = 0; i < LANES; i++)
          v = $fscanf(fd, "%h %h %h", xv[b][p][i], xr[b][p][i], xi[b][p][i]);
    $fclose(fd);
    fd = $fopen({dir, "/accum.txt"}, "r");
    for (int b = 0; b < blocks; b++)
      for (int p = 0; p < N; p++)
        for (int i = 0; i < LANES; i++)
          v = $fscanf(fd, "%h %h", cr[b][p][i], ci[b][p][i]);
    $fclose(fd);
    fd = $fopen({dir, "/params.txt"}, "r");
    for (int b = 0; b < blocks; b++)
      for (int i = 0; i < LANES; i++)
        v = $fscanf(fd, "%h %h %h", pg[b][i], pp[b][i], ps[b][i]);
    $fclose(fd);
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // Stimulus on a fixed schedule from each block start. The correlations come
  // as the band registers send them: the real parts of a bin, the imaginary
  // parts in the next cycle, and zero for a lane without a valid bin.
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
        if (cycle + 1 == start_cycle[b] + P_ARRIVAL + 2 * p) begin
          for (int i = 0; i < LANES; i++) begin
            xsp_p[i*XSP_W +: XSP_W] <= xv[b][p][i] ? xr[b][p][i] : '0;
          end
        end
        if (cycle + 1 == start_cycle[b] + P_ARRIVAL + 2 * p + 1) begin
          for (int i = 0; i < LANES; i++) begin
            xsp_p[i*XSP_W +: XSP_W] <= xv[b][p][i] ? xi[b][p][i] : '0;
          end
        end
      end
    end
  end

  // accumulator outputs, the real parts with c_valid and the imaginary parts a cycle later
  int         c_block = 0;
  logic       c_second = 1'b0;
  logic [LOG_N-1:0] c_second_bin;
  int         c_second_block;
  always @(posedge clk) begin
    c_second <= c_valid;
    if (c_valid) begin
      for (int i = 0; i < LANES; i++) begin
        if (c_value[i*ACC_W +: ACC_W] !== cr[c_block][c_bin][i]) begin
          if (errors < 10) $display("ERROR C.re block %0d bin %0d lane %0d: %h, expected %h", c_block, c_bin, i, c_value[i*ACC_W +: ACC_W], cr[c_block][c_bin][i]);
          errors++;
        end
      end
      c_second_bin <= c_bin;
      c_second_block <= c_block;
      if (c_bin == LOG_N'(N - 1)) c_block++;
    end
    if (c_second) begin
      for (int i = 0; i < LANES; i++) begin
        if (c_value[i*ACC_W +: ACC_W] !== ci[c_second_block][c_second_bin][i]) begin
          if (errors < 10) $display("ERROR C.im block %0d bin %0d lane %0d: %h, expected %h", c_second_block, c_second_bin, i, c_value[i*ACC_W +: ACC_W], ci[c_second_block][c_second_bin][i]);
          errors++;
        end
      end
    end
  end

  // update writes: all lanes, gain then phase then slope
  int update = 0;
  int update_step = 0;
  longint update_first = 0;
  always @(posedge clk) begin
    if (ramp_wr == '1 && ramp_sel == '0 && update_step == 0) begin
      update_first = cycle;
      update_step = 1;
    end
    if (update_step > 0) begin
      for (int i = 0; i < LANES; i++) begin
        logic [31:0] expected;
        expected = (update_step == 1) ? pg[update][i] : (update_step == 2) ? pp[update][i] : ps[update][i];
        if (!ramp_wr[i] || ramp_sel[i*2 +: 2] != 2'(update_step - 1) || ramp_data[i*32 +: 32] !== expected) begin
          if (errors < 10) $display("ERROR update %0d step %0d lane %0d: %h, expected %h", update, update_step, i, ramp_data[i*32 +: 32], expected);
          errors++;
        end
      end
      if (update_step == 3) begin
        // writes reach the lane port a cycle later and its shadow one after
        if (update + UPDATE_LAG - 1 < blocks && update_first + 1 <= start_cycle[update + UPDATE_LAG - 1] + ENTRY) begin
          $display("ERROR update %0d written at %0d, before the ramp entry of block %0d at %0d", update, update_first, update + UPDATE_LAG - 1, start_cycle[update + UPDATE_LAG - 1] + ENTRY);
          errors++;
        end
        if (update + UPDATE_LAG < blocks && cycle + 2 >= start_cycle[update + UPDATE_LAG] + ENTRY) begin
          $display("ERROR update %0d finished at %0d, after the ramp entry of block %0d at %0d", update, cycle, update + UPDATE_LAG, start_cycle[update + UPDATE_LAG] + ENTRY);
          errors++;
        end
        $display("update %0d: writes at %0d to %0d, %0d cycles after its block start", update, update_first, cycle, update_first - start_cycle[update]);
        update++;
        update_step = 0;
      end else begin
        update_step++;
      end
    end
  end

  task automatic window_read(input int lane, input int part, input int bin, output logic [31:0] data);
    @(posedge clk);
    window_req <= 1'b1;
    window_lane <= 3'(lane);
    window_part <= 1'(part);
    window_bin <= 6'(bin);
    do @(posedge clk); while (!window_ack);
    data = window_data;
    window_req <= 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    if (!$value$plusargs("vectors=%s", dir)) dir = "accum_track";
    load();
    blk_start = 0;
    leak_shift = 0;
    window_req = 0;
    window_lane = 0;
    window_part = 0;
    window_bin = 0;
    param_write = 0;
    param_lane = 0;
    param_sel = 0;
    param_data = 0;
    track_enable = config_words[1][LANES-1:0];
    gain_shift = config_words[2][5:0];
    phase_shift = config_words[3][5:0];
    slope_shift = config_words[4][5:0];
    start_cycle[0] = 200;
    for (int b = 1; b < blocks; b++) start_cycle[b] = start_cycle[b-1] + spacing[b];
    repeat (4) @(posedge clk);
    // Released away from the rising edge, like the top's registered reset.
    // The simulator lets a flop behind a clock gate see a release made by this
    // process at the same edge, which would load it out of reset a cycle early.
    @(negedge clk);
    rst <= 0;
    repeat (40) @(posedge clk);
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < 3; s++) begin
        param_write <= 1'b1;
        param_lane <= 3'(i);
        param_sel <= 2'(s);
        param_data <= config_words[5 + 3 * i + s];
        @(posedge clk);
      end
    end
    param_write <= 1'b0;
    wait (cycle > start_cycle[blocks - 1] + 4 * N + 120);
    if (c_block != blocks) begin
      $display("ERROR %0d accumulator bursts seen, expected %0d", c_block, blocks);
      errors++;
    end
    if (update != blocks - UPDATE_LAG + 1) begin
      $display("ERROR %0d updates written, expected %0d", update, blocks - UPDATE_LAG + 1);
      errors++;
    end
    for (int k = 0; k < 12; k++) begin
      int lane = (k * 3) % LANES;
      int bin = (k * 7) % N;
      int part = k % 2;
      window_read(lane, part, bin, data);
      if (data !== (part ? ci[blocks-1][bin][lane] : cr[blocks-1][bin][lane])) begin
        $display("ERROR window lane %0d part %0d bin %0d: %h", lane, part, bin, data);
        errors++;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      param_lane <= 3'(i);
      param_sel <= 2'd1;
      // the copy's word follows the select a cycle later
      @(posedge clk);
      @(posedge clk);
      #0;
      if (param_read_data !== pp[blocks-1][i]) begin
        $display("ERROR phase copy lane %0d: %h, expected %h", i, param_read_data, pp[blocks-1][i]);
        errors++;
      end
    end
    $display("%s: %0d blocks, %0d updates, %0d errors", errors == 0 ? "PASS" : "FAIL", c_block, update, errors);
    $finish;
  end

endmodule
