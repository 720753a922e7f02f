`timescale 1ns / 1ps

// Self-checking top-level testbench of ral_top against the reference model
module ral_tb;

  // case file layout, shared with tests/gen_cases.py
  localparam int CFG_WORDS = 2048;
  localparam int CFG_MODE = 128;
  localparam int CFG_ACC = 640;
  localparam int RESID_B = 8192;
  localparam int SLOTS_MAX = 4096;
  localparam int MAIN_MAX = 8192;

  localparam int C_K = 0;
  localparam int C_MAIN_COUNT = 1;
  localparam int C_RESID_BLOCKS = 2;
  localparam int C_SLOTS = 3;
  localparam int C_LANE_ENABLE = 4;
  localparam int C_TRACK_ENABLE = 5;
  localparam int C_BULK_DELAY = 6;
  localparam int C_DESKEW = 7;
  localparam int C_LEAK = 8;
  localparam int C_LOOP = 9;
  localparam int C_FORM_SLOT = 10;
  localparam int C_BLOCKS = 11;
  localparam int C_FREE_MAX = 12;
  localparam int C_FLAGS = 13;
  localparam int C_STATUS = 14;
  localparam int C_W0 = 15;
  localparam int C_PARAMS = 16;
  localparam int C_FINAL = 40;
  localparam int C_PHASE_PS = 64;
  localparam int C_PERIOD_FS = 72;
  localparam int C_RRST_SLOT = 80;
  localparam int C_RRST_CYCLES = 88;
  localparam int C_MEASURE_FROM = 96;
  localparam int C_POINTS = 98;
  localparam int C_BULK_DEFAULT = 99;
  localparam int C_DESKEW_DEFAULT = 100;
  localparam int C_SCRIPT_SLOT = 101;
  localparam int C_STEPS = 102;
  localparam int C_SLOW_FROM = 103;
  localparam int C_PARAM_LANE = 104;
  localparam int C_PARAM_ROUNDS = 105;
  localparam int CFG_STEPS = 1200;

  localparam int STEP_READ = 0;
  localparam int STEP_WRITE = 1;
  localparam int STEP_RESET = 2;
  localparam int STEP_MAIN = 3;

  // the bench takes N and the register defaults from the case files, which
  // read them from the package, so it builds against a netlist as well
  localparam int SCAN_PORTS = ral_pkg::TOP_SCAN_PORTS;
  localparam int HOP_MAX = 32;

  localparam int F_ACC = 1;
  localparam int F_PARAMS = 2;
  localparam int F_FREE_FLEX = 4;
  localparam int F_ERROR = 8;
  localparam int F_STATUS = 16;
  localparam int F_COUNT = 32;

  // a block of mode 1 may match either membership, one of mode 2 may also
  // match neither, where the specification leaves it open
  localparam int MODE_EXACT = 0;
  localparam int MODE_OPEN = 2;

  // register map
  localparam logic [31:0] A_ID = 32'h000;
  localparam logic [31:0] A_LANE_ENABLE = 32'h004;
  localparam logic [31:0] A_TRACK_ENABLE = 32'h008;
  localparam logic [31:0] A_BULK_DELAY = 32'h00C;
  localparam logic [31:0] A_DESKEW = 32'h010;
  localparam logic [31:0] A_LEAK = 32'h014;
  localparam logic [31:0] A_LOOP = 32'h018;
  localparam logic [31:0] A_STATUS = 32'h01C;
  localparam logic [31:0] A_ERROR = 32'h020;
  localparam logic [31:0] A_W0 = 32'h024;
  localparam logic [31:0] A_BLOCK_COUNT = 32'h028;
  localparam logic [31:0] A_DROP_COUNT = 32'h02C;
  localparam logic [31:0] A_GAIN = 32'h100;
  localparam logic [31:0] A_ACC = 32'h800;
  localparam logic [31:0] ID_VALUE = 32'h52414C01;

  localparam int MAIN_OFF = 0;
  localparam int MAIN_FULL = 1;
  localparam int MAIN_PACED = 2;
  localparam int MAIN_GAPPED = 3;
  localparam int MAIN_SLOW = 4;

  localparam longint RCLK_FS = 7_999_000;
  localparam longint HCLK_FS = 4_000_000;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         test_mode;
  logic         hclk;
  logic         hrst_n;
  logic [7:0]   rclk;
  logic [7:0]   rrst_n;
  logic [65:0]  lane_data [8];
  logic [7:0]   lane_valid;
  logic [31:0]  main_tdata;
  logic         main_tvalid;
  logic         main_tready;
  logic [31:0]  resid_tdata;
  logic         resid_tvalid;
  logic         resid_tready;
  logic [255:0] dfe_in;
  logic [255:0] dfe_out;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hsel;
  logic         ahb_hready;
  logic         hready_hold;
  bit           ahb_data_phase;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [SCAN_PORTS-1:0] scan_out;

  // ral_top is alone on its bus segment, so HREADY is its own HREADYOUT.
  // That is what lets it hold a transfer started just after hrst_n rises.
  assign ahb_hready = ahb_hreadyout & ~hready_hold;

  ral_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .rclk0         (rclk[0]),
    .rclk1         (rclk[1]),
    .rclk2         (rclk[2]),
    .rclk3         (rclk[3]),
    .rclk4         (rclk[4]),
    .rclk5         (rclk[5]),
    .rclk6         (rclk[6]),
    .rclk7         (rclk[7]),
    .rrst0_n       (rrst_n[0]),
    .rrst1_n       (rrst_n[1]),
    .rrst2_n       (rrst_n[2]),
    .rrst3_n       (rrst_n[3]),
    .rrst4_n       (rrst_n[4]),
    .rrst5_n       (rrst_n[5]),
    .rrst6_n       (rrst_n[6]),
    .rrst7_n       (rrst_n[7]),
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .lane4_data    (lane_data[4]),
    .lane5_data    (lane_data[5]),
    .lane6_data    (lane_data[6]),
    .lane7_data    (lane_data[7]),
    .lane0_valid   (lane_valid[0]),
    .lane1_valid   (lane_valid[1]),
    .lane2_valid   (lane_valid[2]),
    .lane3_valid   (lane_valid[3]),
    .lane4_valid   (lane_valid[4]),
    .lane5_valid   (lane_valid[5]),
    .lane6_valid   (lane_valid[6]),
    .lane7_valid   (lane_valid[7]),
    .main_tdata    (main_tdata),
    .main_tvalid   (main_tvalid),
    .main_tready   (main_tready),
    .resid_tdata   (resid_tdata),
    .resid_tvalid  (resid_tvalid),
    .resid_tready  (resid_tready),
    .dfe_in        (dfe_in),
    .dfe_out       (dfe_out),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hsel      (ahb_hsel),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // case data
  string       test_name;
  string       case_path;
  logic [31:0] cfg [CFG_WORDS];
  logic [67:0] lane_mem [SLOTS_MAX * 8];
  logic [31:0] main_mem [MAIN_MAX];
  logic [31:0] resid_mem [2 * RESID_B];
  bit          cfg_loaded;

  int          points;
  int          hop;

  // errors
  int errors;

  function automatic void fail(string text);
    errors++;
    $display("%0.3f ns: BENCH ERROR %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  // clocks
  longint core_period_fs;
  longint rclk_period_fs [8];
  longint rclk_phase_fs [8];
  bit     clocks_on;

  ral_tb_clock u_core_clock (
    .enable    (clocks_on),
    .period_fs (core_period_fs),
    .phase_fs  (64'd0),
    .clk       (core_clk)
  );

  ral_tb_clock u_hclk (
    .enable    (clocks_on),
    .period_fs (HCLK_FS),
    .phase_fs  (64'd1_300_000),
    .clk       (hclk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_rclk
    ral_tb_clock u_rclk (
      .enable    (clocks_on),
      .period_fs (rclk_period_fs[i]),
      .phase_fs  (rclk_phase_fs[i] + 64'd2_000_000),
      .clk       (rclk[i])
    );
  end

  function automatic longint core_period_ps();
    return core_period_fs / 1000;
  endfunction

  // read $realtime into a variable first: cast inside one expression, it
  // comes back in whole nanoseconds
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic wait_ps(longint ps);
    #(real'(ps) / 1000.0);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // core cycle count
  longint cycle;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // lane drivers
  bit     lanes_go;
  int     lane_slot [8];
  int     lane_from;
  int     lane_end;
  int     lane0_words;
  bit     lane_junk [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [67:0] entry;

    always @(posedge rclk[i]) begin
      if (lanes_go && lane_slot[i] < lane_end) begin
        entry = lane_mem[lane_slot[i] * 8 + i];
        lane_valid[i] <= entry[66];
        lane_data[i] <= entry[66] ? entry[65:0] : {2'b00, $urandom(), $urandom()};
        if (i == 0 && entry[66] && entry[1:0] == 2'b10 && lane_slot[i] > int'(cfg[C_FORM_SLOT]))
          lane0_words <= lane0_words + 1;
        lane_slot[i] <= lane_slot[i] + 1;
      end else if (lane_junk[i]) begin
        lane_valid[i] <= 1'($urandom());
        lane_data[i] <= {2'($urandom()), $urandom(), $urandom()};
      end else begin
        lane_valid[i] <= 1'b0;
        lane_data[i] <= {2'b00, $urandom(), $urandom()};
      end
      if (!lanes_go)
        lane_slot[i] <= lane_from;
    end

    // lane reset pulse from the case file, 2 ns after the edge of its slot
    always @(posedge rclk[i]) begin
      if (lanes_go && cfg[C_RRST_SLOT + i] != 0 && lane_slot[i] == int'(cfg[C_RRST_SLOT + i])) begin
        #2.0;
        rrst_n[i] = 1'b0;
        repeat (cfg[C_RRST_CYCLES + i]) @(posedge rclk[i]);
        #2.0;
        rrst_n[i] = 1'b1;
      end
    end
  end

  // start every lane at its first edge after lane 0's, so that the
  // phases of the case file hold. A scripted segment after the case's own
  // slots is played on its own.
  task automatic start_lanes();
    lanes_go = 1'b0;
    lane_end = (cfg[C_STEPS] != 0) ? int'(cfg[C_SCRIPT_SLOT]) : int'(cfg[C_SLOTS]);
    lane0_words = 0;
    @(posedge rclk[0]);
    wait_ps(rclk_period_fs[0] / 1000 - 3);
    lanes_go = 1'b1;
  endtask

  task automatic stop_lanes();
    lanes_go = 1'b0;
  endtask

  // main stream source
  int  main_mode;
  int  main_sent;
  int  main_limit;
  real main_credit;
  real main_rate;
  int  gap_low;
  int  gap_high;
  bit  gap_sending;
  int  slow_block;
  int  slow_end;
  int  slow_wait;

  function automatic int main_lead();
    return main_sent - (int'(cfg[C_K]) - int'(cfg[C_BULK_DELAY]) + 2 * lane0_words);
  endfunction

  // end of lane-timed block b's window in main samples
  function automatic int window_end(int b);
    return int'(cfg[C_K]) - int'(cfg[C_BULK_DELAY]) + (b + 1) * hop;
  endfunction

  always @(posedge core_clk) begin
    bit send;

    if (main_tvalid && main_tready)
      main_sent = main_sent + 1;

    main_credit = main_credit + main_rate;
    if (main_credit > 4.0)
      main_credit = 4.0;

    send = 1'b0;
    case (main_mode)
      MAIN_FULL:
        send = 1'b1;
      MAIN_PACED:
        send = main_credit >= 1.0;
      MAIN_GAPPED: begin
        if (gap_sending && main_lead() >= gap_high) begin
          gap_sending = 1'b0;
          gap_low = -16 + int'($urandom_range(16));
        end else if (!gap_sending && main_lead() <= gap_low) begin
          gap_sending = 1'b1;
          gap_high = 8 + int'($urandom_range(32));
        end
        send = gap_sending || lane_slot[0] >= lane_end;
        if (cfg[C_SLOW_FROM] != 0 && 2 * lane0_words >= int'(cfg[C_SLOW_FROM]) * hop) begin
          main_mode = MAIN_SLOW;
          slow_block = 0;
          while (window_end(slow_block) - 1 < main_sent)
            slow_block++;
          slow_wait = 0;
        end
      end
      // The window's last sample waits until lane 0 has sent its hop and six
      // words more, so the block start waits for the main stream. The next
      // sample, which shares its word with it, follows after a gap swept over
      // 0 to 2N - 1 cycles, so the word is finished at every point of the read.
      MAIN_SLOW: begin
        slow_end = window_end(slow_block);
        if (main_sent > slow_end) begin
          slow_block++;
          slow_end = window_end(slow_block);
        end
        slow_wait = (main_sent == slow_end) ? slow_wait + 1 : 0;
        if (lane_slot[0] >= lane_end || main_sent < slow_end - 1)
          send = 1'b1;
        else if (main_sent == slow_end - 1)
          send = 2 * lane0_words >= (slow_block + 1) * hop + 12;
        else
          send = slow_wait > slow_block % (2 * points);
      end
      default:
        send = 1'b0;
    endcase

    if (main_mode == MAIN_OFF) begin
      main_tvalid <= 1'b0;
      main_tdata <= 32'h0;
    end else if (main_tvalid && !main_tready) begin
      // hold the beat until it is taken
    end else if (send && main_sent < main_limit) begin
      main_tvalid <= 1'b1;
      main_tdata <= main_mem[main_sent];
      if (main_mode == MAIN_PACED)
        main_credit = main_credit - 1.0;
    end else begin
      main_tvalid <= 1'b0;
      main_tdata <= 32'h0;
    end
  end

  // residual sink
  int  ready_mode;
  int  stall_left;
  int  ready_left;

  always @(posedge core_clk) begin
    case (ready_mode)
      0: resid_tready <= 1'b1;
      1: begin
        if (stall_left > 0) begin
          stall_left <= stall_left - 1;
          resid_tready <= 1'b0;
        end else if (ready_left > 0) begin
          ready_left <= ready_left - 1;
          resid_tready <= 1'b1;
        end else begin
          stall_left <= $urandom_range(60, 4);
          ready_left <= $urandom_range(200, 100);
          resid_tready <= 1'b0;
        end
      end
      2: resid_tready <= 1'($urandom());
      default: resid_tready <= 1'b0;
    endcase
  end

  // residual checker
  bit          check_on;
  int          got_blocks;
  int          exp_block;
  bit          flex_done;
  int          beat_in_block;
  logic [31:0] block_seen [HOP_MAX];
  longint      block_cycle [1024];
  real         block_time [1024];
  real         block_power [1024];
  int          open_blocks;
  bit          drop_ok;
  int          dropped;
  int          free_seen;
  int          extra_beats;
  bit          spacing_check;
  longint      last_first_beat;
  int          min_spacing;

  function automatic bit block_matches(int index, int offset);
    for (int j = 0; j < hop; j++)
      if (block_seen[j] !== resid_mem[offset + index * hop + j])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void show_mismatch(int index);
    for (int j = 0; j < hop; j++) begin
      if (block_seen[j] !== resid_mem[index * hop + j]) begin
        fail($sformatf("residual block %0d (output block %0d) sample %0d: expected %08h, seen %08h",
                       index, got_blocks, j, resid_mem[index * hop + j], block_seen[j]));
        return;
      end
    end
  endfunction

  function automatic void check_block();
    int mode;
    real power;

    if (exp_block >= int'(cfg[C_RESID_BLOCKS])) begin
      fail($sformatf("residual block %0d beyond the %0d expected", got_blocks, cfg[C_RESID_BLOCKS]));
      return;
    end

    // a release during the free-running blocks ends them early
    if ((cfg[C_FLAGS] & F_FREE_FLEX) != 0 && !flex_done && exp_block < int'(cfg[C_FREE_MAX])) begin
      if (!block_matches(exp_block, 0)) begin
        $display("%0.3f ns: lane timing from output block %0d (%0d of %0d free-running blocks)",
                 $realtime, got_blocks, exp_block, cfg[C_FREE_MAX]);
        free_seen = exp_block;
        exp_block = int'(cfg[C_FREE_MAX]);
        flex_done = 1'b1;
      end
    end

    // a residual stall beyond two blocks drops whole blocks
    if (drop_ok && !block_matches(exp_block, 0)) begin
      for (int skip = 1; skip <= 12 && exp_block + skip < int'(cfg[C_RESID_BLOCKS]); skip++) begin
        if (block_matches(exp_block + skip, 0)) begin
          $display("%0.3f ns: residual blocks %0d to %0d dropped", $realtime, exp_block, exp_block + skip - 1);
          exp_block += skip;
          dropped += skip;
          break;
        end
      end
    end

    mode = int'(cfg[CFG_MODE + exp_block]);
    if (!block_matches(exp_block, 0)) begin
      if (mode != MODE_EXACT && block_matches(exp_block, RESID_B)) begin
        // the other membership is allowed here
      end else if (mode == MODE_OPEN) begin
        open_blocks++;
        $display("%0.3f ns: residual block %0d not compared, the specification leaves this block open",
                 $realtime, exp_block);
      end else begin
        show_mismatch(exp_block);
      end
    end

    power = 0.0;
    for (int j = 0; j < hop; j++)
      power += real'($signed(block_seen[j][15:0])) ** 2 + real'($signed(block_seen[j][31:16])) ** 2;
    block_power[exp_block] = power / hop;
    exp_block++;
  endfunction

  always @(posedge core_clk) begin
    if (check_on && resid_tvalid && resid_tready) begin
      if (beat_in_block == 0) begin
        block_cycle[got_blocks % 1024] = cycle;
        block_time[got_blocks % 1024] = $realtime;
        if (spacing_check && got_blocks > 0 && cycle - last_first_beat < longint'(2 * points + 4))
          fail($sformatf("residual blocks %0d and %0d start %0d cycles apart, block starts must be %0d apart",
                         got_blocks - 1, got_blocks, cycle - last_first_beat, 2 * points + 4));
        if (got_blocks > 0 && (min_spacing == 0 || cycle - last_first_beat < min_spacing))
          min_spacing = int'(cycle - last_first_beat);
        last_first_beat = cycle;
      end
      block_seen[beat_in_block] = resid_tdata;
      beat_in_block++;
      if (beat_in_block == hop) begin
        check_block();
        beat_in_block = 0;
        got_blocks++;
      end
    end
  end

  task automatic reset_checker();
    check_on = 1'b0;
    got_blocks = 0;
    exp_block = 0;
    flex_done = 1'b0;
    beat_in_block = 0;
    open_blocks = 0;
    min_spacing = 0;
    drop_ok = 1'b0;
    dropped = 0;
    free_seen = -1;
  endtask

  // port rules at reset and on the streams
  logic        last_stall;
  logic [31:0] last_resid;
  int          core_up;
  logic [255:0] dfe_seen [2];

  // no output is judged before the first reset has acted
  bit reset_seen;

  always @(negedge core_rst_n) begin
    #0.001;
    if (reset_seen && (main_tready !== 1'b0 || resid_tvalid !== 1'b0))
      fail($sformatf("core_rst_n fell and main_tready = %b, resid_tvalid = %b", main_tready, resid_tvalid));
  end

  always @(posedge core_clk) begin
    if (!reset_seen) begin
      core_up <= 0;
    end else if (!core_rst_n) begin
      if (main_tready !== 1'b0)
        fail("main_tready high while core_rst_n is low");
      if (resid_tvalid !== 1'b0)
        fail("resid_tvalid high while core_rst_n is low");
      core_up <= 0;
    end else begin
      core_up <= core_up + 1;
      if (core_up > 2 && last_stall && (resid_tvalid !== 1'b1 || resid_tdata !== last_resid))
        fail("resid_tdata or resid_tvalid changed while the beat waited for resid_tready");
    end
    if (reset_seen && cycle > 3 && dfe_out !== dfe_seen[1])
      fail($sformatf("dfe_out %h, expected dfe_in of two cycles earlier, %h", dfe_out[31:0], dfe_seen[1][31:0]));
    last_stall <= core_rst_n && resid_tvalid && !resid_tready;
    last_resid <= resid_tdata;
    dfe_seen[0] <= dfe_in;
    dfe_seen[1] <= dfe_seen[0];
    dfe_in <= {8{$urandom()}};
  end

  // main_tready never falls in the free-running run
  bit tready_watch;

  always @(posedge core_clk)
    if (tready_watch && core_up > 8 && main_tready !== 1'b1)
      fail("main_tready low although no lane is joined");

  // AHB-Lite response rules
  bit ahb_error_first;

  always @(posedge hclk) begin
    if (!reset_seen) begin
      ahb_data_phase <= 1'b0;
      ahb_error_first <= 1'b0;
    end else if (!hrst_n) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("AHB response not OKAY and ready while hrst_n is low");
      ahb_data_phase <= 1'b0;
      ahb_error_first <= 1'b0;
    end else begin
      if (ahb_error_first && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1))
        fail("ERROR response without its second cycle");
      if (!ahb_error_first && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1)
        fail("ERROR response without its first cycle");
      ahb_error_first <= ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      if (ahb_hready)
        ahb_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  // AHB-Lite manager
  logic [31:0] rdata;
  bit          resp_error;
  longint      complete_time;
  bit          ready_at_fall;

  task automatic ahb_transfer(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size,
                              output logic [31:0] data, output bit error);
    int waits;

    ahb_haddr <= addr;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_htrans <= 2'b10;
    ahb_hsel <= 1'b1;
    @(posedge hclk);
    while (!ahb_hready && hrst_n)
      @(posedge hclk);
    ahb_htrans <= 2'b00;
    ahb_hsel <= 1'b0;
    ahb_hwdata <= wdata;
    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && hrst_n) begin
      waits++;
      if (waits > 500) begin
        fail($sformatf("AHB access to %h did not end", addr));
        break;
      end
      @(posedge hclk);
    end
    data = ahb_hrdata;
    error = ahb_hresp;
    complete_time = now_ps();
  endtask

  // A write with the address phase of a read in its last data-phase cycle,
  // as a pipelining manager issues them. The read must see the write. The
  // bus is driven 0.5 ns after each edge and sampled before the next one.
  task automatic write_then_read(logic [31:0] waddr, logic [31:0] value, logic [31:0] raddr,
                                 output logic [31:0] data);
    bit ready;
    bit error;
    int waits;

    @(posedge hclk);
    #0.5;
    ahb_haddr = waddr;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b10;
    ahb_hsel = 1'b1;
    do begin
      ready = ahb_hready;
      @(posedge hclk);
      #0.5;
    end while (!ready);

    ahb_hwdata = value;
    ahb_haddr = raddr;
    ahb_hwrite = 1'b0;
    waits = 0;
    do begin
      ready = ahb_hreadyout;
      error = ahb_hresp;
      waits++;
      @(posedge hclk);
      #0.5;
    end while (!ready && waits < 500);
    if (error)
      fail($sformatf("pipelined write of %h to %h ended with ERROR", value, waddr));

    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    waits = 0;
    do begin
      ready = ahb_hreadyout;
      error = ahb_hresp;
      data = ahb_hrdata;
      waits++;
      @(posedge hclk);
      #0.5;
    end while (!ready && waits < 500);
    if (waits >= 500)
      fail($sformatf("pipelined access to %h did not end", raddr));
    if (error)
      fail($sformatf("read of %h after a pipelined write ended with ERROR", raddr));
    @(posedge hclk);
  endtask

  task automatic write_reg(logic [31:0] addr, logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, addr, value, 3'd2, unused, error);
    if (error)
      fail($sformatf("write of %h to %h ended with ERROR", value, addr));
  endtask

  task automatic read_reg(logic [31:0] addr, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, addr, 32'h0, 3'd2, value, error);
    if (error)
      fail($sformatf("read of %h ended with ERROR", addr));
  endtask

  task automatic expect_reg(logic [31:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    read_reg(addr, value);
    if (value !== expected)
      fail($sformatf("%s (%h): expected %h, read %h", what, addr, expected, value));
  endtask

  task automatic expect_error(bit write, logic [31:0] addr, logic [2:0] size, string what);
    logic [31:0] value;
    bit error;
    ahb_transfer(write, addr, 32'hFFFF_FFFF, size, value, error);
    if (!error)
      fail($sformatf("%s (%h, size %0d): expected ERROR, got OKAY", what, addr, size));
  endtask

  function automatic logic [31:0] gain_addr(int lane, int field);
    return A_GAIN + 32'(16 * lane + 4 * field);
  endfunction

  // resets
  task automatic pulse_resets(bit core, bit ahb, bit lanes);
    #0.137;
    reset_seen = 1'b1;
    fork
      if (core) begin
        core_rst_n = 1'b0;
        wait_ps(40 * core_period_fs / 1000);
        core_rst_n = 1'b1;
      end
      if (ahb) begin
        hrst_n = 1'b0;
        wait_ps(4 * HCLK_FS / 1000);
        hrst_n = 1'b1;
      end
      if (lanes) begin
        rrst_n = 8'h00;
        wait_ps(4 * 8000);
        rrst_n = 8'hFF;
      end
    join
  endtask

  // episodes
  task automatic configure();
    logic [31:0] loop_value;

    if (cfg[C_BULK_DELAY] != cfg[C_BULK_DEFAULT])
      write_reg(A_BULK_DELAY, cfg[C_BULK_DELAY]);
    if (cfg[C_DESKEW] != cfg[C_DESKEW_DEFAULT])
      write_reg(A_DESKEW, cfg[C_DESKEW]);
    if (cfg[C_LEAK] != 0)
      write_reg(A_LEAK, cfg[C_LEAK]);
    loop_value = cfg[C_LOOP];
    if (loop_value != 32'h00202020)
      write_reg(A_LOOP, loop_value);
    for (int i = 0; i < 8; i++)
      for (int f = 0; f < 3; f++)
        if (cfg[C_PARAMS + 3 * i + f] != 0)
          write_reg(gain_addr(i, f), cfg[C_PARAMS + 3 * i + f]);
    if (cfg[C_TRACK_ENABLE] != 0)
      write_reg(A_TRACK_ENABLE, cfg[C_TRACK_ENABLE]);
    if (cfg[C_LANE_ENABLE] != 0)
      write_reg(A_LANE_ENABLE, cfg[C_LANE_ENABLE]);
  endtask

  task automatic wait_lane_timing();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_reg(A_STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("STATUS never showed lane timing");
        break;
      end
    end while (status[16] !== 1'b1);
    $display("%0.3f ns: STATUS %h, lane timing", $realtime, status);
  endtask

  // Resets core and lanes at their minimum lengths, sets the registers, feeds
  // exactly K main samples, starts the lanes after lane_delay_ps and holds the
  // main stream until STATUS shows lane timing, so that W0 = K.
  bit episode_reset;

  task automatic start_episode(longint lane_delay_ps, int continue_mode);
    stop_lanes();
    main_mode = MAIN_OFF;
    reset_checker();
    if (episode_reset)
      pulse_resets(1'b1, 1'b0, 1'b1);

    // the AHB side sees the core leave reset through its synchronizer
    core_cycles(80);
    main_sent = 0;
    main_credit = 0.0;
    check_on = 1'b1;
    configure();

    main_limit = int'(cfg[C_K]);
    main_mode = MAIN_FULL;
    wait_ps(lane_delay_ps);
    start_lanes();
    wait (main_sent >= int'(cfg[C_K]));
    wait_lane_timing();

    main_limit = int'(cfg[C_MAIN_COUNT]);
    gap_sending = 1'b1;
    gap_high = 40;
    main_mode = continue_mode;
  endtask

  task automatic wait_residual(longint timeout_ns);
    longint start;
    start = now_ps();
    while (exp_block < int'(cfg[C_RESID_BLOCKS])) begin
      core_cycles(64);
      if (now_ps() - start > timeout_ns * 1000) begin
        fail($sformatf("only %0d of %0d residual blocks arrived", exp_block, cfg[C_RESID_BLOCKS]));
        break;
      end
    end
    core_cycles(400);
    if (exp_block != int'(cfg[C_RESID_BLOCKS]))
      fail($sformatf("%0d residual blocks compared, expected %0d", exp_block, cfg[C_RESID_BLOCKS]));
    if (beat_in_block != 0)
      fail($sformatf("%0d residual samples after the last whole block", beat_in_block));
  endtask

  task automatic final_checks();
    logic [31:0] value;
    int flags;
    flags = int'(cfg[C_FLAGS]);

    expect_reg(A_W0, cfg[C_W0], "W0");
    expect_reg(A_DROP_COUNT, 32'(dropped), "DROP_COUNT");
    if ((flags & F_COUNT) != 0)
      expect_reg(A_BLOCK_COUNT, cfg[C_BLOCKS] - ((free_seen < 0) ? 0 : cfg[C_FREE_MAX] - 32'(free_seen)),
                 "BLOCK_COUNT");
    if ((flags & F_STATUS) != 0)
      expect_reg(A_STATUS, cfg[C_STATUS], "STATUS");
    if ((flags & F_ERROR) != 0)
      expect_reg(A_ERROR, 32'h0, "ERROR");
    if ((flags & F_PARAMS) != 0)
      for (int i = 0; i < 8; i++)
        for (int f = 0; f < 3; f++)
          expect_reg(gain_addr(i, f), cfg[C_FINAL + 3 * i + f], $sformatf("lane %0d parameter %0d", i, f));
    if ((flags & F_ACC) != 0)
      for (int i = 0; i < 8; i++)
        for (int j = 0; j < 4; j++)
          for (int r = 0; r < 2; r++) begin
            int p;
            p = (8 * j + 3 * i) % points;
            expect_reg(A_ACC + 32'(4 * (512 * r + 64 * i + p)), cfg[CFG_ACC + 256 * r + 32 * i + p],
                       $sformatf("accumulator lane %0d bin position %0d part %0d", i, p, r));
          end
  endtask

  // runs
  task automatic run_standard(int continue_mode);
    start_episode(0, continue_mode);
    wait_residual(40_000);
    final_checks();
  endtask

  task automatic run_workload();
    int from;
    int last;
    real interval;

    start_episode(0, MAIN_PACED);
    wait_residual(40_000);
    from = int'(cfg[C_FREE_MAX] + cfg[C_MEASURE_FROM]);
    last = got_blocks - 1;
    interval = real'(block_cycle[last] - block_cycle[from]) / real'((last - from) * points);
    $display("FIGURE transform_interval_cycles %0.4f", interval);
    $display("FIGURE sustained_from_ns %0.1f", block_time[from]);
    $display("FIGURE sustained_to_ns %0.1f", block_time[last]);
    $display("sustained window: residual blocks %0d to %0d, %0d core cycles", from, last,
             block_cycle[last] - block_cycle[from]);
    final_checks();
  endtask

  task automatic run_deskew_phase();
    longint delays [4] = '{0, 200_300, 450_600, 1_000_900};
    for (int e = 0; e < 4; e++) begin
      $display("%0.3f ns: episode %0d, lanes start %0d ps after the main stream", $realtime, e, delays[e]);
      start_episode(delays[e], MAIN_PACED);
      wait_residual(20_000);
      final_checks();
    end
  endtask

  // registers and status right after a core reset alone, with the lanes
  // still locked and the main stream stopped
  task automatic expect_core_reset_values(string what);
    expect_reg(A_STATUS, 32'h0000_00FF, {"STATUS ", what});
    expect_reg(A_BLOCK_COUNT, 32'h0, {"BLOCK_COUNT ", what});
    expect_reg(A_W0, 32'h0, {"W0 ", what});
    expect_reg(A_ERROR, 32'h0, {"ERROR ", what});
    expect_reg(A_DROP_COUNT, 32'h0, {"DROP_COUNT ", what});
    expect_reg(A_LANE_ENABLE, 32'h0, {"LANE_ENABLE ", what});
    expect_reg(A_TRACK_ENABLE, 32'h0, {"TRACK_ENABLE ", what});
    for (int i = 0; i < 8; i++)
      expect_reg(gain_addr(i, i % 3), 32'h0, $sformatf("lane %0d parameter %0d %s", i, i % 3, what));
  endtask

  // A write in the first hclk cycle after core_rst_n rises. The AHB side
  // still sees the core in reset in func, so it ends with ERROR. In test mode
  // the core domain is already out of reset and the write is taken; it is put
  // back before the next episode.
  task automatic first_cycle_after_core_reset(int e);
    logic [31:0] data;
    bit error;
    ahb_transfer(1'b1, A_DESKEW, 32'(200 + e), 3'd2, data, error);
    if (test_mode) begin
      if (error)
        fail("write in the first hclk cycle after core_rst_n rose in test mode ended with ERROR");
      expect_reg(A_DESKEW, 32'(200 + e), "DESKEW_CYCLES written in the first hclk cycle after core_rst_n rose");
      write_reg(A_DESKEW, cfg[C_DESKEW_DEFAULT]);
    end else begin
      if (!error)
        fail("write in the first hclk cycle after core_rst_n rose ended OKAY");
      expect_reg(A_DESKEW, cfg[C_DESKEW_DEFAULT], "DESKEW_CYCLES after a write that ended with ERROR");
    end
  endtask

  // Each episode after the first starts from the reset that ended the one
  // before, with no other reset, so whatever that reset left behind shows
  // in its residual and parameters. The first two resets fall while beats
  // move on both streams, and the last two fall later in a block's cycle,
  // while the lanes take residual bins.
  task automatic run_core_reset();
    real offsets [4] = '{0.05, 0.45, 0.85, 0.25};
    int  delays [4] = '{0, 1, 15, 22};
    string after_what [4] = '{"a beat on both streams", "a beat on both streams", "a residual block's first beat",
                              "a residual block's first beat"};
    for (int e = 0; e < 4; e++) begin
      // The last two resets and the full episode run in test mode. It is set
      // while every reset pin is high, so no domain sees a reset from it.
      if (e == 2) begin
        test_mode = 1'b1;
        $display("%0.3f ns: test_mode rises", $realtime);
      end
      start_episode(0, MAIN_PACED);
      wait (got_blocks >= ((e < 2) ? 10 + 2 * e : 20));
      if (e < 2) begin
        do @(posedge core_clk); while (!(resid_tvalid && resid_tready && main_tvalid));
      end else begin
        do @(posedge core_clk); while (!(resid_tvalid && resid_tready && beat_in_block == 0));
      end
      core_cycles(delays[e]);
      wait_ps(longint'(offsets[e] * real'(core_period_ps())));
      $display("%0.3f ns: core_rst_n falls %0d cycles and %0.2f of a cycle after %s", $realtime, delays[e],
               offsets[e], after_what[e]);
      check_on = 1'b0;
      core_rst_n = 1'b0;
      main_mode = MAIN_OFF;
      core_cycles(50);
      @(posedge hclk);
      #0.2;
      core_rst_n = 1'b1;
      first_cycle_after_core_reset(e);
      core_cycles(80);
      expect_core_reset_values($sformatf("after core reset %0d", e));
      episode_reset = 1'b0;
    end
    start_episode(0, MAIN_PACED);
    wait_residual(40_000);
    final_checks();
  endtask

  task automatic run_main_gaps();
    start_episode(0, MAIN_GAPPED);
    spacing_check = 1'b1;
    wait (exp_block >= int'(cfg[C_RESID_BLOCKS]) / 2);
    spacing_check = 1'b0;
    ready_mode = 1;
    wait_residual(40_000);
    $display("closest residual blocks: %0d cycles apart", min_spacing);
    final_checks();
  endtask

  // Writes to the words of one untracked lane while the loop writes the
  // other lanes' words. Each must read back at once, wherever it lands
  // against a loop write on its bus, and no other word may change.
  bit params_done;

  task automatic untracked_writes(int lane, int rounds);
    logic [31:0] value;
    logic [31:0] last [3];
    longint from;

    params_done = 1'b0;
    from = cycle;
    for (int k = 0; k < rounds; k++)
      for (int f = 0; f < 3; f++) begin
        value = 32'h9E37_79B9 * 32'(3 * k + f + 1);
        write_reg(gain_addr(lane, f), value);
        expect_reg(gain_addr(lane, f), value, $sformatf("lane %0d parameter %0d while the loop writes", lane, f));
        last[f] = value;
      end
    $display("%0.3f ns: %0d parameter writes to lane %0d over %0d core cycles", $realtime, 3 * rounds, lane,
             cycle - from);
    for (int i = 0; i < 8; i++)
      for (int f = 0; f < 3; f++)
        expect_reg(gain_addr(i, f), (i == lane) ? last[f] : 32'h0,
                   $sformatf("lane %0d parameter %0d after the writes to lane %0d", i, f, lane));
    params_done = 1'b1;
  endtask

  task automatic run_no_lanes();
    stop_lanes();
    reset_checker();
    pulse_resets(1'b1, 1'b0, 1'b1);
    core_cycles(8);
    configure();
    start_lanes();
    check_on = 1'b1;
    tready_watch = 1'b1;
    main_sent = 0;
    main_limit = int'(cfg[C_MAIN_COUNT]);
    main_mode = MAIN_PACED;

    params_done = 1'b1;
    if (cfg[C_PARAM_LANE] != 0) begin
      wait (got_blocks >= 1);
      fork
        untracked_writes(int'(cfg[C_PARAM_LANE]) - 1, int'(cfg[C_PARAM_ROUNDS]));
      join_none
    end

    // a residual stall of six block periods drops blocks, the main stream goes on
    drop_ok = 1'b1;
    wait (got_blocks >= 12);
    ready_mode = 3;
    core_cycles(6 * 73 * points / 32);
    ready_mode = 0;
    wait_residual(40_000);
    tready_watch = 1'b0;
    if (dropped == 0)
      fail("a residual stall of six block periods dropped no block");
    wait (params_done);
    final_checks();
  endtask

  task automatic run_zero_gain();
    int first;
    int last;
    real early;
    real late;

    run_standard(MAIN_PACED);
    first = int'(cfg[C_FREE_MAX]) + 1;
    last = int'(cfg[C_RESID_BLOCKS]) - 1;
    early = 0.0;
    late = 0.0;
    for (int b = 0; b < 8; b++) begin
      early += block_power[first + b];
      late += block_power[last - b];
    end
    $display("residual power, first and last eight lane-timed blocks: %0.1f dB, %0.1f dB",
             10.0 * $log10(early / 8.0 + 1e-3), 10.0 * $log10(late / 8.0 + 1e-3));
    if (late * 10.0 > early)
      fail("the zero-gain lane did not cut the residual by 10 dB");
  endtask

  // Parameter reads while the loop runs must leave the lanes' schedule alone.
  // The last read stays on the bus address until the final checks.
  task automatic run_join_stagger();
    logic [31:0] value;
    start_episode(0, MAIN_PACED);
    wait (got_blocks >= int'(cfg[C_FREE_MAX]) + 8);
    for (int i = 0; i < 8; i++)
      read_reg(gain_addr(i, i % 3), value);
    read_reg(gain_addr(2, 1), value);
    wait_residual(40_000);
    final_checks();
  endtask

  // lane 3 reset and lane 5 lock loss come from the case file
  task automatic run_lane_reset();
    run_standard(MAIN_PACED);
    if (open_blocks > 0)
      $display("%0d residual blocks around the two lane events not compared", open_blocks);
  endtask

  // AHB and core resets in mid-access
  // hrst_n falls 1.1 ns after the edge that follows the address phase by
  // after_cycles, and rises exactly length hclk periods later
  task automatic hrst_during(logic [31:0] addr, logic [31:0] value, int after_cycles, int length);
    logic [31:0] data;
    bit error;
    longint fall_ps;
    fork
      ahb_transfer(1'b1, addr, value, 3'd2, data, error);
      begin
        repeat (after_cycles) @(posedge hclk);
        #1.1;
        hrst_n = 1'b0;
        fall_ps = now_ps();
        ahb_htrans <= 2'b00;
        ahb_hsel <= 1'b0;
      end
    join
    wait_ps(fall_ps + longint'(length) * HCLK_FS / 1000 - now_ps());
    hrst_n = 1'b1;
  endtask

  // The write in the first cycle after a reset may end with ERROR or take
  // effect; an OKAY that is lost, or an older write that lands later, fails.
  task automatic first_cycle_write(logic [31:0] addr, logic [31:0] value, logic [31:0] otherwise,
                                   string what);
    logic [31:0] data;
    bit error;
    logic [31:0] expected;
    ahb_transfer(1'b1, addr, value, 3'd2, data, error);
    expected = error ? otherwise : value;
    $display("%0.3f ns: %s: first-cycle write %s", $realtime, what, error ? "ERROR" : "OKAY");
    expect_reg(addr, expected, {what, ", read after the first-cycle write"});
    core_cycles(300);
    expect_reg(addr, expected, {what, ", read again later"});
  endtask

  task automatic hrst_case(int after_cycles, int length);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] addr;
    addr = gain_addr(3, 0);
    old_value = 32'h1111_0000 + 32'(after_cycles);
    write_reg(addr, old_value);
    hrst_during(addr, 32'hA5A5_0000 + 32'(after_cycles), after_cycles, length);
    ahb_transfer(1'b1, addr, 32'h5A5A_0000 + 32'(after_cycles), 3'd2, value, resp_error);
    if (resp_error)
      fail("write in the first hclk cycle after hrst_n ended with ERROR");
    expect_reg(addr, 32'h5A5A_0000 + 32'(after_cycles),
               $sformatf("write in the first cycle after hrst_n (reset %0d cycles into a write)", after_cycles));
    core_cycles(200);
    expect_reg(addr, 32'h5A5A_0000 + 32'(after_cycles), "the same register, read again later");
  endtask

  longint core_fall_ps;

  task automatic core_reset_during(logic [31:0] addr, logic [31:0] value, int after_core_cycles,
                                   int length, output bit error, output bit okay_late);
    logic [31:0] data;
    okay_late = 1'b0;
    fork
      ahb_transfer(1'b1, addr, value, 3'd2, data, error);
      begin
        repeat (after_core_cycles) @(posedge core_clk);
        #0.1;
        ready_at_fall = ahb_hreadyout;
        core_rst_n = 1'b0;
        core_fall_ps = now_ps();
      end
    join
    // an OKAY must already have been on the bus when the reset began
    if (!error && complete_time > core_fall_ps && !ready_at_fall)
      okay_late = 1'b1;
    wait_ps(core_fall_ps + longint'(length) * core_period_fs / 1000 - now_ps());
    core_rst_n = 1'b1;
  endtask

  task automatic core_case(int after_core_cycles, int length, bit report);
    bit error;
    bit okay_late;
    logic [31:0] addr;
    addr = gain_addr(4, 1);
    write_reg(addr, 32'h2222_0000);
    core_reset_during(addr, 32'hC3C3_0000 + 32'(after_core_cycles), after_core_cycles, length, error, okay_late);
    if (okay_late)
      fail($sformatf("write ended OKAY at %0.3f ns, core_rst_n fell at %0.3f ns, %0d core cycles into it (ahb_hreadyout was %b then)",
                     real'(complete_time) / 1000.0, real'(core_fall_ps) / 1000.0, after_core_cycles, ready_at_fall));
    if (report)
      $display("%0.3f ns: write with core_rst_n falling %0d core cycles in: %s", $realtime, after_core_cycles,
               error ? "ERROR" : "OKAY before the reset");
    first_cycle_write(addr, 32'h3C3C_0000 + 32'(after_core_cycles), 32'h0,
                      $sformatf("core reset %0d core cycles into a write", after_core_cycles));
  endtask

  task automatic run_ahb_reset();
    logic [31:0] value;
    bit error;

    pulse_resets(1'b1, 1'b1, 1'b1);
    core_cycles(8);

    // hclk domain alone, reset 1, 2 and 5 cycles into a write
    hrst_case(1, 6);
    hrst_case(2, 6);
    hrst_case(5, 6);

    // core registers keep their values over hrst_n
    write_reg(A_LEAK, 32'h7);
    hrst_n = 1'b0;
    #20.3;
    hrst_n = 1'b1;
    expect_reg(A_LEAK, 32'h7, "LEAK_SHIFT read in the first cycle after an hrst_n pulse");
    core_cycles(40);
    expect_reg(A_LEAK, 32'h7, "LEAK_SHIFT read again after the hrst_n pulse");

    // core domain alone, in mid-access
    for (int d = 2; d <= 14; d += 6)
      core_case(d, 60, 1'b1);

    // registers are at reset after the core reset, and every access during it is an ERROR
    expect_reg(A_LEAK, 32'h0, "LEAK_SHIFT after a core reset");
    expect_reg(gain_addr(3, 0), 32'h0, "GAIN(3) after a core reset");
    fork
      begin
        core_rst_n = 1'b0;
        core_cycles(200);
        core_rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge hclk);
        expect_error(1'b0, A_ID, 3'd2, "read of ID during core reset");
        expect_error(1'b1, A_LEAK, 3'd2, "write of LEAK_SHIFT during core reset");
        expect_error(1'b0, A_STATUS, 3'd2, "read of STATUS during core reset");
      end
    join
    core_cycles(20);
    expect_reg(A_LEAK, 32'h0, "LEAK_SHIFT after a write during core reset");
    read_reg(A_ID, value);
    if (value !== ID_VALUE)
      fail("ID after the resets");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] rw_addr [6] = '{A_LANE_ENABLE, A_TRACK_ENABLE, A_BULK_DELAY, A_DESKEW, A_LEAK, A_LOOP};
    logic [31:0] rw_mask [6] = '{32'hFF, 32'hFF, 32'h3FF, 32'h1FF, 32'hF, 32'h003F3F3F};
    logic [31:0] rw_reset [6] = '{32'h0, 32'h0, cfg[C_BULK_DEFAULT], cfg[C_DESKEW_DEFAULT], 32'h0, 32'h00202020};
    logic [31:0] ro_addr [5] = '{A_ID, A_STATUS, A_W0, A_BLOCK_COUNT, A_DROP_COUNT};
    logic [31:0] ro_reset [5] = '{ID_VALUE, 32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] unmapped [11] = '{32'h030, 32'h0FC, 32'h10C, 32'h17C, 32'h180, 32'h7FC, 32'h1800, 32'h1FFC,
                                   32'h3800, 32'h006, 32'h10A};
    logic [31:0] pattern;
    logic [31:0] overflowed;
    bit error;

    pulse_resets(1'b1, 1'b1, 1'b1);
    core_cycles(8);

    // reset values
    for (int r = 0; r < 6; r++)
      expect_reg(rw_addr[r], rw_reset[r], "reset value");
    for (int r = 0; r < 5; r++)
      expect_reg(ro_addr[r], ro_reset[r], "reset value");
    expect_reg(A_ERROR, 32'h0, "ERROR reset value");
    for (int i = 0; i < 8; i++)
      for (int f = 0; f < 3; f++)
        expect_reg(gain_addr(i, f), 32'h0, "parameter reset value");
    for (int r = 0; r < 2; r++)
      for (int i = 0; i < 8; i += 7)
        expect_reg(A_ACC + 32'(4 * (512 * r + 64 * i + (5 * i) % points)), 32'h0, "accumulator after reset");

    // read-write fields and reserved bits
    for (int r = 0; r < 6; r++) begin
      write_reg(rw_addr[r], 32'hFFFF_FFFF);
      expect_reg(rw_addr[r], rw_mask[r], "all ones written");
      pattern = $urandom();
      write_reg(rw_addr[r], pattern);
      expect_reg(rw_addr[r], pattern & rw_mask[r], "pattern written");
      write_reg(rw_addr[r], rw_reset[r]);
    end
    for (int i = 0; i < 8; i++)
      for (int f = 0; f < 3; f++) begin
        pattern = $urandom();
        write_reg(gain_addr(i, f), pattern);
        expect_reg(gain_addr(i, f), pattern, "parameter written");
      end
    for (int i = 0; i < 8; i++)
      for (int f = 0; f < 3; f++)
        write_reg(gain_addr(i, f), 32'h0);

    // pipelined write and read of the same register
    for (int r = 0; r < 6; r++) begin
      pattern = $urandom();
      write_then_read(rw_addr[r], pattern, rw_addr[r], value);
      if (value !== (pattern & rw_mask[r]))
        fail($sformatf("read of %h in the cycle after a pipelined write of %h: %h", rw_addr[r], pattern, value));
      write_reg(rw_addr[r], rw_reset[r]);
    end

    // read-only registers ignore writes with OKAY
    for (int r = 0; r < 5; r++) begin
      ahb_transfer(1'b1, ro_addr[r], 32'hFFFF_FFFF, 3'd2, value, error);
      if (error)
        fail($sformatf("write to read-only register %h ended with ERROR", ro_addr[r]));
      expect_reg(ro_addr[r], ro_reset[r], "read-only register after a write");
    end

    // only ahb_haddr[12:0] is decoded
    expect_reg(32'h2000 + A_ID, ID_VALUE, "ID at its alias 0x2000");
    expect_reg(32'hFFFF_E000 + A_BULK_DELAY, cfg[C_BULK_DEFAULT], "BULK_DELAY at its alias 0xFFFFE00C");

    // ERROR responses
    for (int u = 0; u < 11; u++) begin
      expect_error(1'b0, unmapped[u], 3'd2, "read of an unmapped address");
      expect_error(1'b1, unmapped[u], 3'd2, "write to an unmapped address");
    end
    for (int s = 0; s < 4; s++)
      if (s != 2) begin
        expect_error(1'b1, A_LEAK, 3'(s), "write with a size other than word");
        expect_error(1'b0, A_ID, 3'(s), "read with a size other than word");
      end
    expect_reg(A_LEAK, 32'h0, "LEAK_SHIFT after writes of the wrong size");
    expect_error(1'b0, A_ACC + 32'(4 * (64 * 2 + points)), 3'd2, "read of the accumulator window at p = N");
    expect_error(1'b0, A_ACC + 32'(4 * (512 + 64 * 7 + 63)), 3'd2, "read of the accumulator window at p = 63");
    expect_error(1'b1, A_ACC, 3'd2, "write to the accumulator window");
    expect_error(1'b1, A_ACC + 32'(4 * (512 + 64 * 3 + 7)), 3'd2, "write to the accumulator window");
    expect_reg(A_ACC, 32'h0, "accumulator after a write to the window");

    // transfers that are not taken: IDLE, not selected, bus not ready
    ahb_haddr <= A_LEAK;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    ahb_htrans <= 2'b00;
    ahb_hsel <= 1'b1;
    @(posedge hclk);
    ahb_hwdata <= 32'h5;
    ahb_htrans <= 2'b10;
    ahb_hsel <= 1'b0;
    @(posedge hclk);
    ahb_htrans <= 2'b10;
    ahb_hsel <= 1'b1;
    hready_hold <= 1'b1;
    @(posedge hclk);
    ahb_htrans <= 2'b00;
    ahb_hsel <= 1'b0;
    hready_hold <= 1'b0;
    @(posedge hclk);
    core_cycles(40);
    expect_reg(A_LEAK, 32'h0, "LEAK_SHIFT after IDLE, unselected and not-ready transfers");

    // the enabled lanes join and overflow when the main stream stops
    configure();
    main_sent = 0;
    main_limit = int'(cfg[C_K]);
    main_mode = MAIN_FULL;
    start_lanes();
    overflowed = cfg[C_LANE_ENABLE];
    begin
      int polls;
      polls = 0;
      do begin
        core_cycles(100);
        read_reg(A_ERROR, value);
        polls++;
      end while (value != overflowed && polls < 60);
    end
    if (value != overflowed)
      fail($sformatf("ERROR shows %h, lanes %h should have overflowed", value, overflowed));
    write_reg(A_LANE_ENABLE, 32'h0);
    core_cycles(300);
    expect_reg(A_ERROR, overflowed, "ERROR after the overflow of the enabled lanes");
    expect_reg(A_W0, cfg[C_K], "W0 after the first release");
    write_reg(A_ERROR, 32'h0);
    expect_reg(A_ERROR, overflowed, "ERROR after a write of 0");
    write_reg(A_ERROR, 32'h1);
    expect_reg(A_ERROR, overflowed & ~32'h1, "ERROR after a write of 1 to bit 0");
    write_reg(A_ERROR, 32'hFFFF_FFFE);
    expect_reg(A_ERROR, 32'h0, "ERROR after a write of 1 to the other bits");

    // disabled lanes that keep their traffic raise no new overflow
    core_cycles(3000);
    expect_reg(A_ERROR, 32'h0, "ERROR 3000 cycles after it was cleared");
    stop_lanes();

    // lock windows, waiting lanes at the drop level and the buffer's fill
    run_script();
  endtask

  // Scripted segment: lane traffic from the case file, and register steps
  // that run when lane 0 reaches their slot
  task automatic run_script();
    logic [31:0] value;
    int at;

    lanes_go = 1'b0;
    lane_from = int'(cfg[C_SCRIPT_SLOT]);
    lane_end = int'(cfg[C_SLOTS]);
    @(posedge rclk[0]);
    wait_ps(rclk_period_fs[0] / 1000 - 3);
    lanes_go = 1'b1;
    for (int k = 0; k < int'(cfg[C_STEPS]); k++) begin
      at = CFG_STEPS + 5 * k;
      wait (lane_slot[0] >= int'(cfg[at]));
      if (lane_slot[0] > int'(cfg[at]) + 20)
        $display("%0.3f ns: step %0d starts at slot %0d, %0d slots late", $realtime, k, lane_slot[0],
                 lane_slot[0] - int'(cfg[at]));
      case (int'(cfg[at + 1]))
        STEP_READ: begin
          read_reg(cfg[at + 2], value);
          if ((value & cfg[at + 3]) !== cfg[at + 4])
            fail($sformatf("step %0d (slot %0d): register %h reads %h, expected %h in the bits %h",
                           k, cfg[at], cfg[at + 2], value, cfg[at + 4], cfg[at + 3]));
        end
        STEP_WRITE:
          write_reg(cfg[at + 2], cfg[at + 4]);
        // the main stream goes on to a new limit some core cycles after the slot
        STEP_MAIN: begin
          core_cycles(int'(cfg[at + 4]));
          main_limit = int'(cfg[at + 2]);
          main_mode = MAIN_FULL;
        end
        default: begin
          main_mode = MAIN_OFF;
          pulse_resets(1'b1, 1'b0, 1'b1);
          core_cycles(80);
          main_sent = 0;
          main_limit = int'(cfg[at + 4]);
          main_mode = (main_limit != 0) ? MAIN_FULL : MAIN_OFF;
        end
      endcase
    end
    wait (lane_slot[0] >= lane_end);
    stop_lanes();
    lane_from = 0;
    $display("%0.3f ns: %0d scripted steps done", $realtime, cfg[C_STEPS]);
  endtask

  // the resets at their minimum lengths
  task automatic run_reset_min();
    int length_h;
    int length_c;
    longint start;
    logic [31:0] value;
    bit error;
    bit okay_late;

    // a random start state: traffic before any reset
    lane_junk = '{default: 1'b1};
    main_mode = MAIN_FULL;
    main_limit = MAIN_MAX;
    ready_mode = 2;
    core_cycles(300);
    wait_ps(longint'($urandom_range(7000)));
    $display("%0.3f ns: all resets together at their minimum lengths", $realtime);
    main_mode = MAIN_OFF;
    pulse_resets(1'b1, 1'b1, 1'b1);
    lane_junk = '{default: 1'b0};
    ready_mode = 0;
    core_cycles(8);

    // an access within two hclk cycles of the core reset's end may end with ERROR
    ahb_transfer(1'b0, A_ID, 32'h0, 3'd2, value, error);
    if (!error && value !== ID_VALUE)
      fail($sformatf("ID read just after the resets: %h", value));
    expect_reg(A_ID, ID_VALUE, "ID after the resets");
    expect_reg(A_BLOCK_COUNT, 32'h0, "BLOCK_COUNT after the resets");

    // length of a write in hclk and core cycles
    start = cycle;
    write_reg(gain_addr(6, 2), 32'h1);
    length_c = int'(cycle - start);
    length_h = int'((cycle - start) * core_period_fs / HCLK_FS) + 2;
    $display("a register write takes about %0d core cycles", length_c);

    // hrst_n at each hclk cycle of a write
    for (int d = 0; d <= length_h; d++) begin
      hrst_during(gain_addr(6, 2), 32'hB0B0_0000 + 32'(d), d, 4);
      ahb_transfer(1'b1, gain_addr(6, 2), 32'h0B0B_0000 + 32'(d), 3'd2, value, error);
      if (error)
        fail("write in the first hclk cycle after hrst_n ended with ERROR");
      expect_reg(gain_addr(6, 2), 32'h0B0B_0000 + 32'(d), $sformatf("write after hrst_n %0d cycles into a write", d));
    end

    // core_rst_n at each core cycle of a write
    for (int d = 0; d <= length_c + 2; d++) begin
      write_reg(gain_addr(6, 1), 32'h4444_0000);
      core_reset_during(gain_addr(6, 1), 32'hD0D0_0000 + 32'(d), d, 40, error, okay_late);
      if (okay_late)
        fail($sformatf("write ended OKAY at %0.3f ns, core_rst_n fell at %0.3f ns, %0d core cycles into it (ahb_hreadyout was %b then)",
                       real'(complete_time) / 1000.0, real'(core_fall_ps) / 1000.0, d, ready_at_fall));
      ahb_transfer(1'b1, gain_addr(6, 1), 32'h0D0D_0000 + 32'(d), 3'd2, value, error);
      expect_reg(gain_addr(6, 1), error ? 32'h0 : 32'h0D0D_0000 + 32'(d),
                 $sformatf("write in the first cycle after a core reset %0d cycles into a write", d));
    end

    // each lane reset alone while its lane carries words
    start_lanes();
    for (int i = 0; i < 8; i++) begin
      repeat (12) @(posedge rclk[i]);
      #1.7;
      rrst_n[i] = 1'b0;
      wait_ps(4 * rclk_period_fs[i] / 1000);
      rrst_n[i] = 1'b1;
    end
    stop_lanes();

    // each lane reset alone in lock: its lock bit falls in STATUS, the others stay
    start_lanes();
    begin
      int polls;
      polls = 0;
      do begin
        core_cycles(50);
        read_reg(A_STATUS, value);
        polls++;
      end while (value[7:0] != 8'hFF && polls < 100);
      if (value[7:0] != 8'hFF)
        fail($sformatf("STATUS %h, every lane should have block lock", value));
    end
    for (int i = 0; i < 8; i++) begin
      @(posedge rclk[i]);
      #1.7;
      rrst_n[i] = 1'b0;
      wait_ps(4 * rclk_period_fs[i] / 1000);
      rrst_n[i] = 1'b1;
      core_cycles(4);
      read_reg(A_STATUS, value);
      if ((value[7:0] & (8'hFF << i)) !== (8'hFE << i))
        fail($sformatf("STATUS %h after the reset of lane %0d alone in lock", value, i));
    end
    stop_lanes();

    // all together once more, then a clean episode
    wait_ps(longint'($urandom_range(9000)));
    pulse_resets(1'b1, 1'b1, 1'b1);
    episode_reset = 1'b0;
    run_standard(MAIN_PACED);
  endtask

  // top level
  initial begin
    real period_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME");
      $finish;
    end

    // reset_min starts from whatever state the design powers up in
    core_rst_n = test_name == "reset_min";
    hrst_n = test_name == "reset_min";
    rrst_n = {8{test_name == "reset_min"}};
    test_mode = 1'b0;
    episode_reset = 1'b1;
    reset_seen = 1'b0;
    lanes_go = 1'b0;
    lane_from = 0;
    lane_junk = '{default: 1'b0};
    lane0_words = 0;
    main_mode = MAIN_OFF;
    main_tvalid = 1'b0;
    main_tdata = 32'h0;
    main_rate = 1.005 * 245.76e6 * 0.8889e-9;
    main_sent = 0;
    main_limit = 0;
    main_credit = 0.0;
    ready_mode = 0;
    resid_tready = 1'b1;
    stall_left = 0;
    ready_left = 0;
    ahb_haddr = 32'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    ahb_hsel = 1'b0;
    hready_hold = 1'b0;
    dfe_in = '0;
    cycle = 0;
    core_up = 0;
    errors = 0;
    check_on = 1'b0;
    spacing_check = 1'b0;
    tready_watch = 1'b0;
    for (int i = 0; i < 8; i++) begin
      lane_data[i] = '0;
      lane_slot[i] = 0;
    end
    lane_valid = '0;
    reset_checker();

    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_fs = longint'(period_ns * 1.0e6 + 0.5);
    main_rate = 1.005 * 245.76e6 * period_ns * 1.0e-9;

    case_path = {"tests/cases/bench/", test_name};
    $readmemh({case_path, ".cfg.hex"}, cfg);
    $readmemh({case_path, ".lanes.hex"}, lane_mem);
    $readmemh({case_path, ".main.hex"}, main_mem);
    $readmemh({case_path, ".resid.hex"}, resid_mem);
    points = int'(cfg[C_POINTS]);
    hop = points / 2;

    // A missing case file leaves the clock periods unset, and the clocks
    // would then stop simulated time before the watchdog.
    if (!(points inside {16, 32, 64})) begin
      $display("BENCH FAIL: no case for run %s in %s.*.hex", test_name, case_path);
      $finish;
    end
    for (int i = 0; i < 8; i++) begin
      rclk_period_fs[i] = longint'(cfg[C_PERIOD_FS + i]);
      rclk_phase_fs[i] = 1000 * longint'(cfg[C_PHASE_PS + i]);
    end
    clocks_on = 1'b1;
    $display("run %s, core_clk %0.4f ns, %0d lane slots, %0d main samples, %0d residual blocks expected",
             test_name, period_ns, cfg[C_SLOTS], cfg[C_MAIN_COUNT], cfg[C_RESID_BLOCKS]);

    #1.0;
    if (test_name != "reset_min") begin
      pulse_resets(1'b1, 1'b1, 1'b1);
      core_cycles(8);
    end

    case (test_name)
      "workload":     run_workload();
      "deskew_phase": run_deskew_phase();
      "join_stagger": run_join_stagger();
      "lane_reset":   run_lane_reset();
      "ahb_reset":    run_ahb_reset();
      "core_reset":   run_core_reset();
      "main_gaps":    run_main_gaps();
      "skew_ppm":     run_standard(MAIN_PACED);
      "reset_min":    run_reset_min();
      "no_lanes":     run_no_lanes();
      "zero_gain":    run_zero_gain();
      "registers":    run_registers();
      default:        fail({"unknown run ", test_name});
    endcase

    $display("run %s ended at %0.1f ns after %0d core cycles", test_name, $realtime, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #150_000;
    $display("BENCH FAIL: watchdog, run still going at %0.1f ns", $realtime);
    $finish;
  end

endmodule
