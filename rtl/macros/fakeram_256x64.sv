// Simulation model of the kit's fakeram_256x64 single-port SRAM

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write replaces the word and leaves rd_out as it was, and so does a
  // cycle with ce_in low. The kit's own model ORs the write data into the
  // word and drives X when ce_in is low, which our readers must not see.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
