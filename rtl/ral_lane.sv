module ral_lane
  import ral_pkg::*;
(
  // SerDes side
  input  logic                 rclk,
  input  logic                 rrst_n,
  input  logic [65:0]          rx_data,
  input  logic                 rx_valid,

  // core side, from the top
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 frm_start,
  input  logic                 frm_release,
  input  logic                 frm_join,
  input  logic                 frm_drop,
  input  logic [HOP_POS_W-1:0] frm_hop_pos,
  input  logic                 ramp_wr,
  input  logic [1:0]           ramp_sel,
  input  logic [31:0]          ramp_data,
  input  logic                 res_valid,
  input  logic [FFT_W-1:0]     res_re,
  input  logic [FFT_W-1:0]     res_im,

  // core side, to the top
  output logic                 spec_valid,
  output logic [FFT_W-1:0]     spec_re,
  output logic [FFT_W-1:0]     spec_im,
  output logic                 xsp_valid,
  output logic [XSP_W-1:0]     xsp_re,
  output logic [XSP_W-1:0]     xsp_im,
  output logic                 sts_marker,
  output logic                 sts_ready,
  output logic                 sts_member,
  output logic                 sts_locked,
  output logic                 sts_overflow,
  output logic [HOP_POS_W-1:0] sts_hop_pos,

  // test
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

endmodule
