// Protocol assertions for the top's control units, bound into the unit tests

module accum_assertions (
  input logic clk,
  input logic rst,
  input logic sram_re_enable,
  input logic sram_re_write,
  input logic sram_im_enable,
  input logic sram_im_write,
  input logic burst_active,
  input logic clearing,
  input logic rmw_read,
  input logic rmw_write,
  input logic rmw_read_im,
  input logic rmw_write_im,
  input logic window_grant
);

  // each SRAM alternates reads and writes through a burst
  logic re_read;
  logic re_write;
  logic im_read;
  logic im_write;
  assign re_read = sram_re_enable && !sram_re_write;
  assign re_write = sram_re_enable && sram_re_write;
  assign im_read = sram_im_enable && !sram_im_write;
  assign im_write = sram_im_enable && sram_im_write;

  no_two_reads_re: assert property (@(posedge clk) disable iff (rst) burst_active && re_read |=> !re_read);
  no_two_writes_re: assert property (@(posedge clk) disable iff (rst) burst_active && re_write |=> !re_write);
  no_two_reads_im: assert property (@(posedge clk) disable iff (rst) burst_active && im_read |=> !im_read);
  no_two_writes_im: assert property (@(posedge clk) disable iff (rst) burst_active && im_write |=> !im_write);
  im_follows_re: assert property (@(posedge clk) disable iff (rst) burst_active && re_read |=> im_read);

  // Checked against the burst's own accesses, since the window's read is an
  // SRAM read as well. The window shares the read word and its select with
  // the burst, so it needs both SRAMs free.
  window_outside_burst: assert property (@(posedge clk) disable iff (rst) window_grant |-> !clearing && !rmw_read && !rmw_write && !rmw_read_im && !rmw_write_im);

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
