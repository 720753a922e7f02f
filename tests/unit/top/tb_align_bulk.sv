// Block start against a BULK_DELAY change in the alignment buffer.
// The specification (Framer and block windows) lets a lane-timed block start
// only once the main stream has reached its window end, E_b = W0 -
// BULK_DELAY + (b+1)*N/2, so that the window read holds only written
// samples. The bench stands in for top_deskew by starting a block in the
// cycle after window_ready_lane once it is armed (the deskew's start
// register with its hold-offs), and checks at every start that the stream
// has reached the end of the window that the buffer reads (start_end).
// Cases, W0 = 400, N/2 = 8, BULK_DELAY 100 (end 308):
//   steady         BULK_DELAY fixed, the stream steps up to the end
//   increase       BULK_DELAY raised to 150 while the stream waits at 280
//   decrease_same  the stream at 308; BULK_DELAY lowered to 50 (end 358) in
//                  the cycle in which the start is decided
//   decrease_next  the same, with the start decided one cycle later; the
//                  stream then steps on to the new end
module tb_align_bulk;
  import ral_pkg::*;

  localparam int COUNT_W = ALIGN_PTR_W + 3;
  localparam int HOP = N / 2;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic               blk_start = 1'b0;
  logic               capture_w0 = 1'b0;
  logic [9:0]         bulk_delay = 10'd100;
  logic               window_ready_lane;
  logic               window_ready_free;
  logic [9:0]         w0;
  logic [COUNT_W-1:0] write_count = '0;
  logic               word_taken;
  logic               room_idle;
  logic               room_accept;
  logic               fwd_valid;
  logic               fwd_first;
  logic [FFT_W-1:0]   fwd_re;
  logic [FFT_W-1:0]   fwd_im;

  top_align_buf u_dut (
    .clk, .rst, .blk_start, .blk_lane_timing(1'b1), .capture_w0, .bulk_delay,
    .window_ready_lane, .window_ready_free, .w0,
    .write_count, .first_half('0), .word_valid(1'b0), .word_address('0), .word_data('0),
    .word_taken, .room_idle, .room_accept,
    .fwd_valid, .fwd_first, .fwd_re, .fwd_im);

  always #0.5 clk = !clk;

  // the deskew's start register, one start a case
  logic armed = 1'b0;
  always @(posedge clk) begin
    blk_start <= armed && window_ready_lane && !blk_start;
    if (armed && window_ready_lane && !blk_start) armed <= 1'b0;
  end

  int unsigned w0_sample;
  int errors = 0;
  int starts = 0;
  string case_name;

  always @(posedge clk) begin
    if (blk_start) begin
      automatic int window_end = int'(u_dut.start_end);
      automatic int delay = int'(w0_sample) + HOP - window_end;
      starts++;
      if (int'(write_count) < window_end) begin
        $display("ERROR %s: block started at write count %0d, its window ends at %0d (BULK_DELAY %0d)",
                 case_name, write_count, window_end, delay);
        errors++;
      end else begin
        $display("%s: block started at write count %0d, its window ends at %0d (BULK_DELAY %0d)",
                 case_name, write_count, window_end, delay);
      end
    end
  end

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // W0 at write count 400, then the stream stands at 'from'
  task automatic setup(string name, int bulk, int from);
    case_name = name;
    rst = 1'b1;
    bulk_delay = 10'(bulk);
    write_count = 13'(400);
    cycles(4);
    rst = 1'b0;
    cycles(2);
    capture_w0 = 1'b1;
    w0_sample = 400;
    cycles(1);
    capture_w0 = 1'b0;
    write_count = 13'(from);
    cycles(4);
    armed = 1'b1;
  endtask

  initial begin
    // steady: end 400 + 8 - 100 = 308; the stream steps up to it
    setup("steady", 100, 300);
    for (int w = 300; w <= 312; w++) begin
      write_count = 13'(w);
      cycles(5);
    end
    cycles(10);

    // increase: end 308 moves to 258 when BULK_DELAY rises to 150; stream at 280
    setup("increase", 100, 280);
    bulk_delay = 10'd150;
    cycles(20);

    // decrease_same: the stream stands at the old end 308 with the start
    // held off; BULK_DELAY falls to 50 as the start is allowed
    setup("decrease_same", 100, 308);
    armed = 1'b0;
    cycles(4);
    armed = 1'b1;
    bulk_delay = 10'd50;
    cycles(20);

    // decrease_next: the same, with the start allowed one cycle later
    setup("decrease_next", 100, 308);
    armed = 1'b0;
    cycles(4);
    bulk_delay = 10'd50;
    cycles(1);
    armed = 1'b1;
    cycles(5);
    // the stream then steps on to the new end
    for (int w = 309; w <= 362; w++) begin
      write_count = 13'(w);
      cycles(5);
    end
    cycles(10);

    if (starts != 4) begin
      $display("ERROR: %0d block starts, 4 expected", starts);
      errors++;
    end
    if (errors == 0) $display("PASS tb_align_bulk: %0d starts, each at or after its window end", starts);
    else $display("FAIL tb_align_bulk: %0d errors in %0d starts", errors, starts);
    $finish;
  end
endmodule
