// DFE pass-through bus, two register stages

module top_dfe_pipe (
  input  logic         clk,
  input  logic [255:0] data_in,
  output logic [255:0] data_out
);

  logic [255:0] west_stage;

  // No reset, because the bus is a plain delay and holds valid data two
  // edges after dfe_in does.
  always_ff @(posedge clk) begin
    west_stage <= data_in;
    data_out <= west_stage;
  end

endmodule
