// Alignment buffer: 1024 main samples in two 256x64 SRAMs, circular, two
// samples a word. It keeps the window arithmetic of both block timings, reads
// each block's N-sample window one sample a cycle into the forward transform,
// and tells the input how much room is left before an unread window.

module top_align_buf
  import ral_pkg::*;
#(
  parameter int COUNT_W = ALIGN_PTR_W + 3
) (
  input  logic               clk,
  input  logic               rst,

  // block control
  input  logic               blk_start,
  input  logic               blk_lane_timing,
  input  logic               capture_w0,
  input  logic [9:0]         bulk_delay,
  output logic               window_ready_lane,
  output logic               window_ready_free,
  output logic [9:0]         w0,

  // main input side
  input  logic [COUNT_W-1:0] write_count,
  input  logic [31:0]        first_half,
  input  logic               word_valid,
  input  logic [8:0]         word_address,
  input  logic [63:0]        word_data,
  output logic               word_taken,
  output logic               room_idle,
  output logic               room_accept,

  // forward window, already scaled by 4
  output logic               fwd_valid,
  output logic               fwd_first,
  output logic [FFT_W-1:0]   fwd_re,
  output logic [FFT_W-1:0]   fwd_im
);

  localparam logic [COUNT_W-1:0] HOP_STEP = COUNT_W'(HOP);
  localparam logic [COUNT_W-1:0] WINDOW = COUNT_W'(N);
  localparam logic signed [COUNT_W-1:0] ROOM_LIMIT = COUNT_W'(ALIGN_SAMPLES - 1);

  // Window ends
  // lane_base is W0 + (b+1)*N/2, so the lane-timed end picks up a new
  // BULK_DELAY with the next block. last_end is the end of the last block of
  // either kind, and a free-running block continues from it.
  logic [COUNT_W-1:0] lane_base;
  logic [COUNT_W-1:0] last_end;
  logic               lane_mode;
  logic [COUNT_W-1:0] bulk;
  logic [COUNT_W-1:0] lane_end;
  logic [COUNT_W-1:0] free_end;
  logic [COUNT_W-1:0] start_end;
  logic [COUNT_W-1:0] lane_end_q;

  // A BULK_DELAY write takes effect a cycle late, which no access can see.
  // The delay is also held with the window length added, for the room.
  logic [9:0]         bulk_delay_q;
  logic [COUNT_W-1:0] bulk_window;

  always_ff @(posedge clk) begin
    if (rst) begin
      bulk_delay_q <= 10'(BULK_DELAY_DEFAULT);
      bulk_window <= COUNT_W'(BULK_DELAY_DEFAULT + N);
    end else begin
      bulk_delay_q <= bulk_delay;
      bulk_window <= COUNT_W'(bulk_delay) + WINDOW;
    end
  end

  assign bulk = COUNT_W'(bulk_delay_q);
  assign lane_end = lane_base - bulk;
  assign free_end = last_end + HOP_STEP;
  assign start_end = blk_lane_timing ? lane_end_q : free_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_base <= '0;
      w0 <= '0;
    end else if (capture_w0) begin
      lane_base <= write_count + HOP_STEP;
      w0 <= write_count[ALIGN_PTR_W-1:0];
    end else if (blk_start && blk_lane_timing) begin
      lane_base <= lane_base + HOP_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_end <= HOP_STEP;
    end else if (blk_start) begin
      last_end <= start_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_mode <= 1'b0;
    end else if (capture_w0) begin
      lane_mode <= 1'b1;
    end else if (blk_start) begin
      lane_mode <= blk_lane_timing;
    end
  end

  // Registered window bounds
  // The bounds below lag the window ends by a cycle. At a block start the
  // lane-timed end has not moved for many cycles, since starts are spaced
  // and held off after a release. For the room and the start flags the
  // ends move forward at a block start, where the lag errs towards waiting
  // and the start spacing covers it, and backward only at a W0 capture or a
  // new BULK_DELAY, after which the flags are held low for a cycle. The
  // start flags are also held low in the cycle in which such a change
  // arrives: a flag registered then is judged on the old window end, while
  // the block that it would start two cycles later reads the new one.
  logic [COUNT_W-1:0] free_target;
  logic [COUNT_W-1:0] next_start;
  logic               bounds_change;
  logic               bounds_stale;

  assign bounds_change = capture_w0 || (bulk_delay != bulk_delay_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      bounds_stale <= 1'b0;
    end else begin
      bounds_stale <= bounds_change;
    end
  end

  always_ff @(posedge clk) begin
    lane_end_q <= lane_end;
    free_target <= free_end + bulk;
    next_start <= lane_mode ? lane_base - bulk_window : last_end - HOP_STEP;
  end

  // Start conditions
  logic signed [COUNT_W-1:0] lane_lead;
  logic signed [COUNT_W-1:0] free_lead;

  assign lane_lead = write_count - lane_end_q;
  assign free_lead = write_count - free_target;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_ready_lane <= 1'b0;
      window_ready_free <= 1'b0;
    end else begin
      window_ready_lane <= (lane_lead >= 0) && !bounds_stale && !bounds_change;
      window_ready_free <= (free_lead >= 0) && !bounds_stale && !bounds_change;
    end
  end

  // Window read
  logic               reading;
  logic               read_first;
  logic [LOG_N-1:0]   read_index;
  logic [COUNT_W-1:0] read_start;
  logic [COUNT_W-1:0] read_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (blk_start) begin
      reading <= 1'b1;
    end else if (read_index == LOG_N'(N - 1)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_start) begin
      read_start <= start_end - WINDOW;
      read_sample <= start_end - WINDOW;
      read_index <= '0;
      read_first <= 1'b1;
    end else if (reading) begin
      read_sample <= read_sample + 1'b1;
      read_index <= read_index + 1'b1;
      read_first <= 1'b0;
    end
  end

  // Room for the main stream
  // We stop the input before it overwrites the oldest sample of the window
  // that is being read or of the next one. Both flags are kept as nets, so
  // that the late main_tvalid only selects between them.
  logic signed [COUNT_W-1:0] next_lead;
  logic signed [COUNT_W-1:0] read_lead;
  (* keep *) logic           room_idle_flag;
  (* keep *) logic           room_accept_flag;

  assign next_lead = write_count - next_start;
  assign read_lead = write_count - read_start;
  assign room_idle_flag = (next_lead <= ROOM_LIMIT) && (!reading || read_lead <= ROOM_LIMIT) && !bounds_stale;
  assign room_accept_flag = (next_lead < ROOM_LIMIT) && (!reading || read_lead < ROOM_LIMIT) && !bounds_stale;
  assign room_idle = room_idle_flag;
  assign room_accept = room_accept_flag;

  // SRAM ports
  // Words alternate between the SRAMs on bit 0 of the word address. The
  // window read takes a word every second cycle at most, from alternating
  // SRAMs, so one SRAM is never read in two cycles running. A word from the
  // write buffer that meets a read on its SRAM therefore waits one cycle at
  // most, and the next word is not finished before then.
  logic       read_issue;
  logic [1:0] bank_read;
  logic [1:0] bank_write;
  logic [63:0] bank_data [2];

  assign read_issue = reading && (read_first || !read_sample[0]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [7:0] address;

    assign bank_read[bank] = read_issue && (read_sample[1] == 1'(bank));
    assign bank_write[bank] = word_valid && (word_address[0] == 1'(bank)) && !bank_read[bank];
    assign address = bank_read[bank] ? read_sample[ALIGN_PTR_W-1:2] : word_address[8:1];

    ral_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_read[bank] || bank_write[bank]),
      .write      (bank_write[bank]),
      .address    (address),
      .write_data (word_data),
      .read_data  (bank_data[bank])
    );
  end

  assign word_taken = |bank_write;

  // Bypass for the unfinished word and the write buffer
  // When the stream stops after the first half of a word, the last window
  // sample is only in the packing register. A finished word is in the SRAM
  // before the read starts, because window_ready is registered and the start
  // follows it, but a slow stream can finish the window's last word during
  // the read. The word then waits in the write buffer while the read of its
  // SRAM takes the cycle, so that read takes the word from the buffer. The
  // compares use the whole count, since the oldest window sample can share
  // its SRAM word with the newest.
  logic        partial_hit;
  logic        buffer_hit;
  logic        bypass;
  logic [63:0] bypass_word;

  assign partial_hit = write_count[0] && (read_sample[COUNT_W-1:1] == write_count[COUNT_W-1:1]);
  assign buffer_hit = word_valid && (read_sample[COUNT_W-1:1] == write_count[COUNT_W-1:1] - 1'b1);

  always_ff @(posedge clk) begin
    if (read_issue) begin
      bypass <= partial_hit || buffer_hit;
      bypass_word <= buffer_hit ? word_data : {32'b0, first_half};
    end
  end

  // Samples before the first one after reset
  // A lane-timed window can reach back before sample 0 when W0 is captured
  // early. Those samples read as zero, as in the reference model. Once the
  // buffer has wrapped, every window lies in written samples.
  logic filled;
  logic before_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 1'b0;
    end else if (write_count[ALIGN_PTR_W]) begin
      filled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    before_stream <= !filled && read_sample[COUNT_W-1];
  end

  // Sample select and scaling
  logic        select_valid;
  logic        select_first;
  logic [1:0]  select_position;
  logic [63:0] select_word;
  logic [31:0] sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= read_first;
    select_position <= read_sample[1:0];
  end

  assign select_word = bank_data[select_position[1]];
  always_comb begin
    if (before_stream) begin
      sample = '0;
    end else if (bypass) begin
      sample = select_position[0] ? bypass_word[63:32] : bypass_word[31:0];
    end else if (select_position[0]) begin
      sample = select_word[63:32];
    end else begin
      sample = select_word[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_valid <= 1'b0;
    end else begin
      fwd_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    fwd_first <= select_valid && select_first;
    fwd_re <= {sample[15:0], 2'b00};
    fwd_im <= {sample[31:16], 2'b00};
  end

endmodule
