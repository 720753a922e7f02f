// Residual output: keeps the last N/2 samples of each inverse transform and
// sends them out as AXI4-Stream beats. The kept samples arrive at the odd
// output positions in bit-reversed time order and are written straight into
// one of three N/2-word slots at their time index. A filled slot enters the
// two-block output queue when the queue has room. Otherwise it waits in its
// slot and is dropped and counted if the next inverse begins first, so the
// queue never holds part of a block.

module top_resid_out
  import ral_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             port_rst,
  input  logic             scan_en,

  // engine output
  input  logic             fft_valid,
  input  logic             fft_first,
  input  logic             fft_inverse,
  input  logic [FFT_W-1:0] fft_re,
  input  logic [FFT_W-1:0] fft_im,

  output logic [31:0]      resid_tdata,
  output logic             resid_tvalid,
  input  logic             resid_tready,

  output logic [31:0]      drop_count
);

  localparam int SLOTS = 3;
  localparam int WORD_BITS = LOG_N - 1;

  function automatic logic [WORD_BITS-1:0] bit_reverse(input logic [WORD_BITS-1:0] value);
    for (int i = 0; i < WORD_BITS; i++) begin
      bit_reverse[i] = value[WORD_BITS-1-i];
    end
  endfunction

  // y16 = sat_16(asr(y + 2, 2))
  function automatic logic [15:0] to_sample(input logic [FFT_W-1:0] value);
    logic signed [FFT_W:0]   rounded;
    logic signed [FFT_W-2:0] scaled;
    rounded = $signed({value[FFT_W-1], value}) + 2;
    scaled = rounded[FFT_W:2];
    if (scaled[FFT_W-2] != scaled[15]) begin
      to_sample = {scaled[FFT_W-2], {15{!scaled[FFT_W-2]}}};
    end else begin
      to_sample = scaled[15:0];
    end
  endfunction

  // Kept half of the inverse
  logic [LOG_N-1:0]     position_count;
  logic [LOG_N-1:0]     position;
  logic                 inverse_out;
  logic                 kept;
  logic [WORD_BITS-1:0] kept_address;
  logic [31:0]          kept_sample;
  logic                 block_done;

  assign inverse_out = fft_valid && fft_inverse;
  assign position = fft_first ? '0 : position_count;
  assign kept = inverse_out && position[0];
  assign kept_address = bit_reverse(position[LOG_N-1:1]);
  assign kept_sample = {to_sample(fft_im), to_sample(fft_re)};

  always_ff @(posedge clk) begin
    if (inverse_out) begin
      position_count <= position + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_done <= 1'b0;
    end else begin
      block_done <= inverse_out && (position == LOG_N'(N - 1));
    end
  end

  // Slots
  logic [1:0]  write_slot;
  logic [31:0] slot_word [SLOTS][HOP];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar word = 0; word < HOP; word++) begin : g_word
      logic word_clk;

      ral_clock_gate u_gate (
        .clk       (clk),
        .enable    (kept && (write_slot == 2'(slot)) && (kept_address == WORD_BITS'(word))),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      logic [31:0] value;

      always_ff @(posedge word_clk) begin
        value <= kept_sample;
      end

      assign slot_word[slot][word] = value;
    end
  end

  // Queue of whole blocks
  // held counts filled slots until their last sample has left the port, and
  // ready_slots counts those not yet fully moved into the output register.
  // A block that finishes while two are held waits in the write slot. The
  // next inverse writes that slot from its second sample, so a block still
  // waiting at that inverse's first sample is dropped.
  logic                 transfer;
  logic                 output_last;
  logic                 slot_freed;
  logic                 room;
  logic                 inverse_start;
  logic                 waiting;
  logic                 enter;
  logic [1:0]           held;
  logic [1:0]           ready_slots;
  logic [1:0]           read_slot;
  logic [WORD_BITS-1:0] read_word;
  logic                 load;
  logic                 load_last;

  assign transfer = resid_tvalid && resid_tready;
  assign slot_freed = transfer && output_last;
  assign room = (held != 2'd2) || slot_freed;
  assign inverse_start = inverse_out && fft_first;
  assign enter = (block_done || waiting) && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (block_done || waiting) && !room && !inverse_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= '0;
    end else if (enter) begin
      write_slot <= (write_slot == 2'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
    end
  end

  // Drop counter
  // A block still waiting at the next inverse's start is noted a cycle after
  // the decision, and whether it went in is read from write_slot, which
  // moves only when a block enters, so resid_tready reaches no flop of the
  // counter. The drop is registered once more before the count, which can
  // then sit away from the port, and is counted two cycles after the
  // decision.
  logic       drop_pending;
  logic [1:0] write_slot_before;
  logic       dropped;

  always_ff @(posedge clk) begin
    write_slot_before <= write_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_pending <= 1'b0;
      dropped <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_pending <= waiting && inverse_start;
      dropped <= drop_pending && (write_slot == write_slot_before);
      if (dropped) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held + 2'(enter) - 2'(slot_freed);
    end
  end

  // Output register
  assign load = (ready_slots != '0) && (!resid_tvalid || resid_tready);
  assign load_last = read_word == WORD_BITS'(HOP - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_slots <= '0;
      read_slot <= '0;
      read_word <= '0;
    end else begin
      ready_slots <= ready_slots + 2'(enter) - 2'(load && load_last);
      if (load) begin
        read_word <= read_word + 1'b1;
        if (load_last) begin
          read_slot <= (read_slot == 2'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
        end
      end
    end
  end

  logic output_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (load) begin
      output_valid <= 1'b1;
    end else if (transfer) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      resid_tdata <= slot_word[read_slot][read_word];
      output_last <= load_last;
    end
  end

  // The port reset drops tvalid at once, like main_tready on the input.
  assign resid_tvalid = output_valid && !port_rst;

endmodule
