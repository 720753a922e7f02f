`timescale 1ns / 1ps

// Free-running clock with a period and start phase in femtoseconds
module ral_tb_clock (
  input  logic        enable,
  input  longint      period_fs,
  input  longint      phase_fs,
  output logic        clk
);

  longint edge_fs;
  longint now_ps;
  longint next_ps;
  real    start_ns;

  // Edges are kept in femtoseconds and rounded to the picosecond grid, so
  // periods such as 888.9 ps and 7999.8 ps keep their average exactly.
  initial begin
    clk = 1'b0;
    wait (enable);
    start_ns = $realtime;
    now_ps = longint'(start_ns * 1000.0);
    edge_fs = now_ps * 1000 + phase_fs;
    forever begin
      next_ps = (edge_fs + 500) / 1000;
      if (next_ps > now_ps)
        #(real'(next_ps - now_ps) / 1000.0);
      now_ps = next_ps;
      clk = ~clk;
      edge_fs = edge_fs + period_fs / 2 + ((clk == 1'b0) ? period_fs % 2 : 0);
    end
  end

endmodule
