// Protocol assertions for the top's control units, bound into the unit tests

module accum_assertions (
  input logic clk,
  input logic rst,
  input logic sram_enable,
  input logic sram_write,
  input logic burst_active,
  input logic window_grant
);

  logic read_now;
  logic write_now;
  assign read_now = sram_enable && !sram_write;
  assign write_now = sram_enable && sram_write;

  no_two_reads: assert property (@(posedge clk) disable iff (rst) burst_active && read_now |=> !read_now);
  no_two_writes: assert property (@(posedge clk) disable iff (rst) burst_active && write_now |=> !write_now);
  window_outside_burst: assert property (@(posedge clk) disable iff (rst) window_grant |-> !burst_active);

endmodule

module deskew_assertions (
  input logic clk,
  input logic rst,
  input logic window_opens,
  input logic all_flagged,
  input logic release_fire,
  input logic [7:0] frm_release,
  input logic [7:0] release_lanes
);

  // The central register holds the release one cycle after the last flag,
  // and the lane registers it in the next, well inside four cycles.
  release_on_last_flag: assert property (@(posedge clk) disable iff (rst) window_opens && all_flagged |-> release_fire);
  release_registered: assert property (@(posedge clk) disable iff (rst) release_fire |=> frm_release == $past(release_lanes));

endmodule

module ahb_assertions (
  input logic hclk,
  input logic hrst,
  input logic clk,
  input logic rst,
  input logic request,
  input logic acknowledge,
  input logic request_core,
  input logic acknowledge_bus
);

  request_after_idle: assert property (@(posedge hclk) disable iff (hrst) $rose(request) |-> !$past(acknowledge_bus));
  acknowledge_after_request: assert property (@(posedge clk) disable iff (rst) $rose(acknowledge) |-> $past(request_core));
  acknowledge_falls_after_request: assert property (@(posedge clk) disable iff (rst) $fell(acknowledge) |-> !$past(request_core));

endmodule

bind top_accum accum_assertions u_accum_assertions (.*);
bind top_deskew deskew_assertions u_deskew_assertions (.*);
bind top_ahb ahb_assertions u_ahb_assertions (.*);
