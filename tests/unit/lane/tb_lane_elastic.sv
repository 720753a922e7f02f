// Elastic buffer across unrelated clocks: order and integrity of every entry,
// nothing read from before a flush, resets of either side and of both at
// their minimum length at random points of traffic and of the flush
// handshake, overflow by a stalled reader, and one Gray bit a step.

`timescale 1ns/1ps

module tb_lane_elastic;
  import ral_pkg::*;

  localparam int EVENTS = 300;

  logic                   rclk = 1'b0;
  logic                   core_clk = 1'b0;
  logic                   rrst_n = 1'b0;
  logic                   core_rst = 1'b1;
  logic                   write_rst;
  logic                   write_valid = 1'b0;
  logic [64:0]            write_entry = '0;
  logic                   read_pop;
  logic                   read_valid;
  logic [64:0]            read_entry;
  logic [ELASTIC_PTR_W:0] read_level;
  logic                   read_flush;
  logic                   overflow;

  ral_reset_sync u_reset (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .test_mode (1'b0),
    .rst       (write_rst)
  );

  lane_elastic dut (
    .write_clk   (rclk),
    .write_rst   (write_rst),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .read_clk    (core_clk),
    .read_rst    (core_rst),
    .read_pop    (read_pop),
    .read_valid  (read_valid),
    .read_entry  (read_entry),
    .read_level  (read_level),
    .read_flush  (read_flush),
    .overflow    (overflow),
    .scan_en     (1'b0)
  );

  // rclk at 125 MHz within +/-100 ppm and a random phase
  realtime rclk_half;
  int ppm;

  initial begin
    ppm = $urandom_range(0, 200);
    ppm = ppm - 100;
    rclk_half = 4.0 * (1.0 + ppm * 1e-6);
    #($urandom_range(0, 7999) * 1ps);
    forever #(rclk_half) rclk = !rclk;
  end

  always #0.44445 core_clk = !core_clk;

  // writer: entry {marker, next_number, ~next_number}
  int unsigned next_number = 1;
  int          write_percent = 90;

  always @(posedge rclk) begin
    if (write_valid) begin
      next_number = next_number + 1;
    end
    write_valid <= ($urandom_range(0, 99) < write_percent);
    write_entry <= {1'($urandom_range(0, 15) == 0), next_number, ~next_number};
  end

  // reader
  int pop_percent = 50;
  int errors = 0;
  int pops = 0;
  int pops_in_period = 0;
  int unsigned last_read = 0;
  int unsigned barrier = 0;
  int overflow_pulses = 0;
  int overflow_events = 0;
  int flushes = 0;
  logic flush_seen = 1'b0;

  logic pop_enable = 1'b0;

  always @(negedge core_clk) begin
    pop_enable <= $urandom_range(0, 99) < pop_percent;
  end

  assign read_pop = read_valid && pop_enable;

  always @(posedge core_clk) begin
    if (read_flush && !flush_seen) begin
      barrier = next_number;
      flushes++;
    end
    flush_seen <= read_flush;
    if (read_valid && read_flush) begin
      $display("%t ERROR entry offered during a flush", $realtime);
      errors++;
    end
    if (read_pop) begin
      int unsigned value;
      value = read_entry[63:32];
      if (read_entry[31:0] !== ~read_entry[63:32]) begin
        $display("%t ERROR entry %h is not a written entry", $realtime, read_entry);
        errors++;
      end else if (value <= last_read) begin
        $display("%t ERROR entry %0d read after %0d", $realtime, value, last_read);
        errors++;
      end else if (value < barrier) begin
        $display("%t ERROR entry %0d from before the flush at %0d", $realtime, value, barrier);
        errors++;
      end
      last_read = value;
      pops++;
      pops_in_period++;
    end
    if (overflow && gray_started) begin
      overflow_pulses++;
    end
  end

  // overflows seen on the write side
  logic overflow_flag_seen = 1'b0;
  always @(posedge rclk) begin
    if (dut.write_overflow && !overflow_flag_seen && gray_started) begin
      overflow_events++;
    end
    overflow_flag_seen <= dut.write_overflow;
  end

  // Gray pointers move one bit a step, except when both sides are in reset
  realtime last_core_reset = -1000.0;
  realtime last_lane_reset = -1000.0;
  logic [ELASTIC_PTR_W:0] write_gray_before;
  logic [ELASTIC_PTR_W:0] read_gray_before;
  bit gray_started = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      last_core_reset = $realtime;
    end
  end

  always @(posedge rclk) begin
    if (write_rst) begin
      last_lane_reset = $realtime;
    end
  end

  always @(posedge rclk) begin
    if (gray_started && $countones(dut.write_gray ^ write_gray_before) > 1) begin
      if (!(write_rst && $realtime - last_core_reset < 40.0)) begin
        $display("%t ERROR write pointer moved %b to %b", $realtime, write_gray_before, dut.write_gray);
        errors++;
      end
    end
    write_gray_before <= dut.write_gray;
  end

  always @(posedge core_clk) begin
    if (gray_started && $countones(dut.read_gray ^ read_gray_before) > 1) begin
      if (!(core_rst && $realtime - last_lane_reset < 40.0)) begin
        $display("%t ERROR read pointer moved %b to %b", $realtime, read_gray_before, dut.read_gray);
        errors++;
      end
    end
    read_gray_before <= dut.read_gray;
  end

  task automatic lane_reset();
    @(negedge rclk);
    #($urandom_range(0, 7999) * 1ps);
    rrst_n = 1'b0;
    repeat (4) @(posedge rclk);
    #($urandom_range(0, 3999) * 1ps);
    rrst_n = 1'b1;
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (40) @(posedge core_clk);
    #0.1;
    core_rst = 1'b0;
  endtask

  task automatic traffic(int cycles);
    pops_in_period = 0;
    repeat (cycles) @(posedge core_clk);
  endtask

  int lane_resets = 0;
  int core_resets = 0;
  int both_resets = 0;
  int stalls = 0;
  int dry = 0;

  initial begin
    // power-up from a random state, both resets at their minimum
    fork
      begin
        #($urandom_range(0, 7999) * 1ps);
        repeat (4) @(posedge rclk);
        rrst_n = 1'b1;
      end
      begin
        repeat (40) @(posedge core_clk);
        #0.1;
        core_rst = 1'b0;
      end
    join
    repeat (4) @(posedge core_clk);
    gray_started = 1;
    $display("%t start of traffic", $realtime);
    traffic(2000);

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      int kind;
      kind = $urandom_range(0, 9);
      pop_percent = $urandom_range(30, 100);
      write_percent = $urandom_range(50, 100);
      if (kind < 3) begin
        // a lane reset at a random point, also inside a running handshake
        repeat ($urandom_range(0, 60)) @(posedge core_clk);
        lane_reset();
        lane_resets++;
      end else if (kind < 6) begin
        repeat ($urandom_range(0, 60)) @(posedge core_clk);
        core_reset();
        core_resets++;
      end else if (kind < 8) begin
        fork
          lane_reset();
          begin
            repeat ($urandom_range(0, 12)) @(posedge core_clk);
            core_reset();
          end
        join
        both_resets++;
      end else begin
        // stalled reader until the buffer overflows
        pop_percent = 0;
        write_percent = 100;
        traffic(400);
        pop_percent = 60;
        stalls++;
      end
      traffic(1500);
      if (pops_in_period == 0) begin
        dry++;
        $display("%t ERROR no entry read in 1500 cycles after event %0d (kind %0d)", $realtime, event_index, kind);
        errors++;
      end
    end

    if (overflow_pulses != overflow_events || overflow_events < stalls) begin
      $display("ERROR %0d overflow pulses for %0d overflows and %0d stalls", overflow_pulses, overflow_events, stalls);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS elastic: %0d entries read, %0d lane resets, %0d core resets, %0d both, %0d overflows, %0d flushes, rclk half period %.6f ns",
               pops, lane_resets, core_resets, both_resets, overflow_events, flushes, rclk_half);
    end else begin
      $display("FAIL elastic: %0d errors", errors);
    end
    $finish;
  end

endmodule
