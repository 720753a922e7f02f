// Main stream input: accepts one sample a beat and packs two samples into
// each alignment buffer word. The write count w numbers accepted samples from
// 0 after reset. A finished word waits in a one-word write buffer for a cycle
// in which its SRAM is not being read.

module top_main_in
  import ral_pkg::*;
#(
  parameter int COUNT_W = ALIGN_PTR_W + 3
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               port_rst,

  input  logic [31:0]        main_tdata,
  input  logic               main_tvalid,
  output logic               main_tready,

  // room in the alignment buffer, without and with a sample taken this cycle
  input  logic               room_idle,
  input  logic               room_accept,

  output logic [COUNT_W-1:0] write_count,
  output logic [31:0]        first_half,

  output logic               word_valid,
  output logic [8:0]         word_address,
  output logic [63:0]        word_data,
  input  logic               word_taken
);

  logic ready;
  logic ready_if_accepted;
  logic ready_if_idle;
  logic accepted;
  logic accept;
  logic word_done;

  // Handshake
  // The port reset forces ready low at once, so no beat moves at the first
  // edge of a reset, although rst clears the flops only an edge later. After
  // a reset ready rises no earlier than the cycle after rst falls.
  //
  // Ready for the next cycle is the room with or without the beat of this
  // one. Both flags are registered, and the beat only picks one of them a
  // cycle later, so that main_tvalid, which arrives late, reaches a single
  // flop through one gate. Synthesis otherwise folds it into the room
  // compares.
  assign ready = accepted ? ready_if_accepted : ready_if_idle;
  assign main_tready = ready & ~port_rst;
  assign accept = main_tvalid & main_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_if_accepted <= 1'b0;
      ready_if_idle <= 1'b0;
      accepted <= 1'b0;
    end else begin
      ready_if_accepted <= room_accept;
      ready_if_idle <= room_idle;
      accepted <= accept;
    end
  end

  // Write count and packing
  // The increment is kept as a net of its own, so that main_tvalid, which
  // arrives late in the cycle, only selects it and does not enter the
  // carry chain.
  (* keep *) logic [COUNT_W-1:0] next_count;

  assign next_count = write_count + 1'b1;
  assign word_done = accept & write_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
    end else if (accept) begin
      write_count <= next_count;
    end
  end

  // The packing registers follow the port while the count points at their
  // half and stop when the beat is accepted, because the count then moves on.
  // So main_tvalid, which arrives late, reaches only the count and the flags
  // and not the 105 data enables. A finished word waits at most one cycle for
  // its SRAM (the window read never takes one SRAM in two cycles running), so
  // it has gone before the next odd count can load the word register.
  always_ff @(posedge clk) begin
    if (!write_count[0]) begin
      first_half <= main_tdata;
    end
  end

  // Write buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (word_done) begin
      word_valid <= 1'b1;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_count[0]) begin
      word_data <= {main_tdata, first_half};
      word_address <= write_count[ALIGN_PTR_W-1:1];
    end
  end

endmodule
