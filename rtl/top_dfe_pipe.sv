// DFE pass-through bus, two register stages

module top_dfe_pipe (
  input  logic         clk,
  input  logic [255:0] data_in,
  output logic [255:0] data_out
);

  logic [255:0] west_stage;
  logic [255:0] east_stage;

  // No reset, because the bus is a plain delay and holds valid data two
  // edges after dfe_in does. The east stage holds the bus inverted: the
  // kit's flop has only an inverted output, so each plain copy from a flop
  // would cost an inverter a bit, and this way the inversions cancel.
  always_ff @(posedge clk) begin
    west_stage <= data_in;
    east_stage <= ~west_stage;
  end

  assign data_out = ~east_stage;

endmodule
