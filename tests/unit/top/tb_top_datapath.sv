// Unit testbench of top_datapath. A small driver stands in for the control
// side (block starts, W0 capture) and for the lanes (Y bins). Every event is
// logged, and top_datapath_check.py compares the log with the reference model.

`timescale 1ns / 1ps

module tb_top_datapath;
  import ral_pkg::*;

  localparam int Y_BIN_DELAY = LANE_Y_LATENCY + 2;
  localparam int MAX_BLOCKS = 512;
  localparam int MAX_SAMPLES = 65536;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   scan_en = 1'b0;
  logic [31:0]            main_tdata = '0;
  logic                   main_tvalid = 1'b0;
  logic                   main_tready;
  logic [31:0]            resid_tdata;
  logic                   resid_tvalid;
  logic                   resid_tready = 1'b0;
  logic                   blk_start = 1'b0;
  logic                   blk_lane_timing = 1'b0;
  logic                   capture_w0 = 1'b0;
  logic [9:0]             bulk_delay = 10'd64;
  logic                   window_ready_lane;
  logic                   window_ready_free;
  logic [9:0]             w0;
  logic [31:0]            drop_count;
  logic [LANES-1:0]       y_valid = '0;
  logic [LANES*FFT_W-1:0] y_re = '0;
  logic [LANES*FFT_W-1:0] y_im = '0;
  logic                   r_valid;
  logic [FFT_W-1:0]       r_re;
  logic [FFT_W-1:0]       r_im;

  top_datapath u_dut (.*);

  always #0.4445 clk = !clk;

  // stimulus
  logic [31:0] main_samples [MAX_SAMPLES];
  logic [35:0] lane_bins [MAX_BLOCKS * LANES * N];
  logic [7:0]  lane_members [MAX_BLOCKS];

  // scenario
  int cycles;
  int gap_percent;
  int start_percent;
  int ready_percent;
  int capture_cycle;
  int leave_cycle;
  int stall_from;
  int stall_to;
  int hold_from;
  int hold_to;
  int pause_from;
  int pause_to;
  int reset_cycle;
  int bulk;
  int seed;
  int max_blocks;
  string case_dir;
  int log_file;

  // driver state
  int cycle = 0;
  int sample_index = 0;
  int epoch_count = 0;
  int block_id = 0;
  int last_start = -1000;
  int capture_at = -1000;
  bit lane_mode = 1'b0;
  int block_start_cycle [MAX_BLOCKS];
  bit block_lane [MAX_BLOCKS];
  int errors = 0;
  bit main_taken = 1'b0;
  int tready_low = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case");
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("start=%d", start_percent)) start_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("capture=%d", capture_cycle)) capture_cycle = -1;
    if (!$value$plusargs("leave=%d", leave_cycle)) leave_cycle = -1;
    if (!$value$plusargs("stall_from=%d", stall_from)) stall_from = -1;
    if (!$value$plusargs("stall_to=%d", stall_to)) stall_to = -1;
    if (!$value$plusargs("hold_from=%d", hold_from)) hold_from = -1;
    if (!$value$plusargs("hold_to=%d", hold_to)) hold_to = -1;
    if (!$value$plusargs("pause_from=%d", pause_from)) pause_from = -1;
    if (!$value$plusargs("pause_to=%d", pause_to)) pause_to = -1;
    if (!$value$plusargs("reset=%d", reset_cycle)) reset_cycle = -1;
    if (!$value$plusargs("bulk=%d", bulk)) bulk = 64;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("blocks=%d", max_blocks)) max_blocks = MAX_BLOCKS;
    void'($urandom(seed));
    bulk_delay = 10'(bulk);
    $readmemh({case_dir, "/main.hex"}, main_samples);
    $readmemh({case_dir, "/lanes.hex"}, lane_bins);
    $readmemh({case_dir, "/members.hex"}, lane_members);
    log_file = $fopen({case_dir, "/sim.log"}, "w");
    for (int i = 0; i < MAX_BLOCKS; i++) block_start_cycle[i] = -1;
  end

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // Reset: released synchronously, asserted in the middle of a cycle
  initial begin
    repeat (45) @(posedge clk);
    #0.15 rst = 1'b0;
    $fdisplay(log_file, "E %0d %0d", cycle, sample_index);
    if (reset_cycle > 0) begin
      wait (cycle == reset_cycle);
      #0.2 rst = 1'b1;
      #0.01;
      if (main_tready || resid_tvalid) begin
        $fdisplay(log_file, "X main_tready or resid_tvalid high in reset");
        errors++;
      end
      $fdisplay(log_file, "T %0d %0d %0d", cycle, main_tvalid, resid_tvalid);
      repeat (40) @(posedge clk);
      #0.15 rst = 1'b0;
      $fdisplay(log_file, "E %0d %0d", cycle, sample_index);
    end
  end

  always @(posedge clk) begin
    if (rst && (main_tready || resid_tvalid)) begin
      $fdisplay(log_file, "X handshake high in reset at %0d", cycle);
      errors++;
    end
  end

  // Main stream and residual sink, sampled at the edge
  always @(posedge clk) begin
    main_taken <= main_tvalid && main_tready;
    if (!rst && main_tvalid && main_tready) begin
      sample_index <= sample_index + 1;
      epoch_count <= epoch_count + 1;
    end
    if (!rst && resid_tvalid && resid_tready) begin
      $fdisplay(log_file, "O %0d %08x", cycle, resid_tdata);
    end
    if (!rst && r_valid) begin
      $fdisplay(log_file, "R %0d %0d %0d", cycle, $signed(r_re), $signed(r_im));
    end
    if (!rst && !main_tready) begin
      tready_low++;
    end
  end

  always @(posedge clk) begin
    #0.1;
    cycle <= cycle + 1;
  end

  // Drive new values a little after each edge
  always @(posedge clk) begin
    #0.05;
    if (rst) begin
      epoch_count = 0;
      lane_mode = 1'b0;
      last_start = -1000;
      for (int b = 0; b < MAX_BLOCKS; b++) block_start_cycle[b] = -1;
    end
    // a beat that was not taken stays on the bus
    if (!main_tvalid || main_taken) begin
      main_tvalid <= 1'b0;
      if (!chance(gap_percent) && !(cycle >= stall_from && cycle < stall_to)) begin
        main_tvalid <= 1'b1;
        main_tdata <= main_samples[sample_index];
      end
    end
    resid_tready <= chance(ready_percent) && !(cycle >= hold_from && cycle < hold_to);
  end

  // Control side
  always @(posedge clk) begin
    bit ready;
    int start_cycle;
    #0.05;
    blk_start <= 1'b0;
    blk_lane_timing <= 1'b0;
    capture_w0 <= 1'b0;
    if (!rst) begin
      if (cycle + 1 == capture_cycle) begin
        capture_w0 <= 1'b1;
        lane_mode = 1'b1;
        capture_at = cycle + 1;
        $fdisplay(log_file, "C %0d", cycle + 1);
      end else if (cycle + 1 == leave_cycle) begin
        lane_mode = 1'b0;
      end else begin
        ready = lane_mode ? window_ready_lane : window_ready_free;
        start_cycle = cycle + 1;
        if (ready && start_cycle - last_start >= MIN_START_SPACING && start_cycle - capture_at >= 4 &&
            !(start_cycle >= pause_from && start_cycle < pause_to) &&
            chance(start_percent) && block_id < max_blocks) begin
          blk_start <= 1'b1;
          blk_lane_timing <= lane_mode;
          block_start_cycle[block_id] = start_cycle;
          block_lane[block_id] = lane_mode;
          last_start = start_cycle;
          block_id++;
        end
      end
    end
  end

  // W0 and start logging, sampled at the edge of the event's cycle
  always @(posedge clk) begin
    if (!rst && capture_w0) begin
      $fdisplay(log_file, "K %0d %0d", cycle, epoch_count);
    end
    if (!rst && blk_start) begin
      $fdisplay(log_file, "S %0d %0d %0d %0d", cycle, blk_lane_timing, block_id - 1, epoch_count);
    end
    if (!rst && cycle == capture_at + 3) begin
      $fdisplay(log_file, "W %0d %0d", cycle, w0);
    end
  end

  // Lane bins: Y(p) of a block is at the port in cycle start + Y_BIN_DELAY + 2p
  always @(posedge clk) begin
    #0.05;
    y_valid <= '0;
    y_re <= '0;
    y_im <= '0;
    for (int b = 0; b < block_id; b++) begin
      int offset;
      offset = cycle + 1 - block_start_cycle[b] - Y_BIN_DELAY;
      if (block_start_cycle[b] >= 0 && block_lane[b] && offset >= 0 && offset < 2 * N && offset % 2 == 0) begin
        for (int i = 0; i < LANES; i++) begin
          if (lane_members[b][i]) begin
            y_valid[i] <= 1'b1;
            y_re[FFT_W*i+:FFT_W] <= lane_bins[(b * LANES + i) * N + offset / 2][35:18];
            y_im[FFT_W*i+:FFT_W] <= lane_bins[(b * LANES + i) * N + offset / 2][17:0];
          end
        end
      end
    end
  end

  initial begin
    wait (cycle == cycles);
    $fdisplay(log_file, "F %0d %0d %0d %0d", drop_count, sample_index, tready_low, errors);
    $fclose(log_file);
    $display("tb_top_datapath: %0d cycles, %0d blocks, %0d samples, errors %0d", cycles, block_id, sample_index, errors);
    $finish;
  end

endmodule
