// Elastic-buffer reader, joined-set membership and overlap-save framer.
// A member takes samples from the buffer into its current hop until the hop
// holds N/2 samples or a marker reaches the head. At frm_start it feeds the
// previous and the current hop to the transform, one sample every two cycles,
// while the new hop fills the bank that is being read behind the read position.
// A lane that is not a member discards data up to the next marker and waits
// there for the release.

module lane_framer
  import ral_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // elastic buffer head
  input  logic                   read_valid,
  input  logic [64:0]            read_entry,
  input  logic [ELASTIC_PTR_W:0] read_level,
  input  logic                   read_flush,
  input  logic                   overflow,
  output logic                   read_pop,
  input  logic                   locked,

  // block control, registered at the lane port
  input  logic                   start,
  input  logic                   release_marker,
  input  logic                   join_set,
  input  logic                   drop_marker,
  input  logic [HOP_POS_W-1:0]   join_position,

  // transform input
  output logic                   fft_valid,
  output logic                   fft_first,
  output logic [SAMPLE_W-1:0]    fft_re,
  output logic [SAMPLE_W-1:0]    fft_im,

  // status
  output logic                   at_marker,
  output logic                   ready,
  output logic                   member,
  output logic [HOP_POS_W-1:0]   hop_position,

  input  logic                   scan_en
);

  // A waiting lane drops its marker this many entries short of full, because
  // the writer sees the pop only after its own synchronizer.
  localparam int FILL_MARGIN = 4;
  localparam int FILL_LIMIT = ELASTIC_DEPTH - FILL_MARGIN;

  // A frm_start this recent may not be in the hop position sent with a join.
  localparam int RECENT_START = 8;

  localparam int INDEX_W = $clog2(HOP);

  // head of the buffer
  logic        stage_full;
  logic        stage_half;
  logic [63:0] stage_data;
  logic        head_marker;
  logic        head_data;
  logic        leave;
  logic        released;
  logic        joining;
  logic        self_drop;
  logic        pop_marker;
  logic        discard;
  logic        take;

  assign head_marker = read_valid && read_entry[64];
  assign head_data = read_valid && !read_entry[64];

  // Without lock the lane discards markers as well, so that it never waits
  // at a marker written before the lock was lost.
  assign at_marker = head_marker && !stage_full && locked;

  assign leave = !locked || read_flush || overflow;
  assign released = release_marker && at_marker;
  assign joining = released && join_set && !member && !leave;
  assign self_drop = !member && at_marker && read_level >= (ELASTIC_PTR_W + 1)'(FILL_LIMIT);
  assign pop_marker = at_marker && (released || drop_marker || self_drop);
  assign discard = read_valid && (!locked || (!member && !read_entry[64]));
  assign take = member && head_data && !stage_full;
  assign read_pop = pop_marker || discard || take;

  // joining position
  logic [3:0]           since_start;
  logic                 recent_start;
  logic [HOP_POS_W-1:0] start_position;

  assign recent_start = start || since_start < 4'(RECENT_START);
  assign start_position = (recent_start && join_position == HOP_POS_W'(HOP)) ? '0 : join_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= 4'(RECENT_START);
    end else if (start) begin
      since_start <= '0;
    end else if (recent_start) begin
      since_start <= since_start + 4'd1;
    end
  end

  // membership
  always_ff @(posedge clk) begin
    if (rst) begin
      member <= 1'b0;
    end else if (leave || drop_marker) begin
      member <= 1'b0;
    end else if (joining) begin
      member <= 1'b1;
    end
  end

  // feed control
  logic               feeding;
  logic               feed_wait;
  logic [LOG_N-1:0]   feed_count;
  logic               feed_bank;
  logic               current_bank;
  logic               begin_block;
  logic               read_bank;
  logic [INDEX_W-1:0] read_index;
  logic               issue;

  assign begin_block = start && member;
  assign issue = begin_block || (feeding && !feed_wait);

  always_comb begin
    if (begin_block) begin
      read_bank = !current_bank;
      read_index = '0;
    end else begin
      read_bank = feed_bank ^ feed_count[LOG_N-1];
      read_index = feed_count[INDEX_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feeding <= 1'b0;
      feed_wait <= 1'b0;
      feed_count <= '0;
      feed_bank <= 1'b0;
    end else if (begin_block) begin
      feeding <= 1'b1;
      feed_wait <= 1'b1;
      feed_count <= LOG_N'(1);
      feed_bank <= !current_bank;
    end else if (feeding) begin
      feed_wait <= !feed_wait;
      if (!feed_wait) begin
        feed_count <= feed_count + 1'b1;
        if (feed_count == LOG_N'(N - 1)) begin
          feeding <= 1'b0;
        end
      end
    end
  end

  // hop intake
  logic [HOP_POS_W-1:0] position;
  logic                 write_allowed;
  logic                 write_sample;
  logic [31:0]          sample_in;

  assign write_allowed = !feeding || feed_count[LOG_N-1] || position < HOP_POS_W'(feed_count);
  assign write_sample = member && stage_full && position < HOP_POS_W'(HOP) && write_allowed && !leave && !drop_marker;
  assign sample_in = stage_half ? stage_data[63:32] : stage_data[31:0];

  always_ff @(posedge clk) begin
    if (take) begin
      stage_data <= read_entry[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || leave || drop_marker) begin
      stage_full <= 1'b0;
      stage_half <= 1'b0;
    end else if (take) begin
      stage_full <= 1'b1;
      stage_half <= 1'b0;
    end else if (write_sample) begin
      stage_half <= !stage_half;
      if (stage_half) begin
        stage_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      current_bank <= 1'b0;
    end else if (joining) begin
      position <= start_position;
    end else if (begin_block) begin
      position <= '0;
      current_bank <= !current_bank;
    end else if (write_sample) begin
      position <= position + 1'b1;
    end
  end

  // window registers, one clock gate a sample
  logic [31:0] window [2][HOP];
  logic [HOP-1:0] filled [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < HOP; index++) begin : g_index
      logic        sample_clk;
      logic        load;
      logic [31:0] sample;

      assign load = write_sample && current_bank == 1'(bank) && position == HOP_POS_W'(index);

      ral_clock_gate u_sample_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (sample_clk)
      );

      always_ff @(posedge sample_clk) begin
        sample <= sample_in;
      end

      assign window[bank][index] = sample;

      // A joining lane's history reads as zero until it is written.
      always_ff @(posedge clk) begin
        if (rst || joining) begin
          filled[bank][index] <= 1'b0;
        end else if (load) begin
          filled[bank][index] <= 1'b1;
        end
      end
    end
  end

  // transform input
  logic [31:0] sample_out;

  assign sample_out = filled[read_bank][read_index] ? window[read_bank][read_index] : 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
      fft_re <= '0;
      fft_im <= '0;
    end else begin
      fft_valid <= issue;
      fft_first <= begin_block;
      if (issue) begin
        fft_re <= sample_out[15:0];
        fft_im <= sample_out[31:16];
      end
    end
  end

  assign ready = member && position == HOP_POS_W'(HOP);
  assign hop_position = position;

endmodule
