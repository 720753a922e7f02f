module ral_top
  import ral_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hrst_n,

  // SerDes lanes, south
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         rclk2,
  input  logic         rclk3,
  input  logic         rclk4,
  input  logic         rclk5,
  input  logic         rclk6,
  input  logic         rclk7,
  input  logic         rrst0_n,
  input  logic         rrst1_n,
  input  logic         rrst2_n,
  input  logic         rrst3_n,
  input  logic         rrst4_n,
  input  logic         rrst5_n,
  input  logic         rrst6_n,
  input  logic         rrst7_n,
  input  logic [65:0]  lane0_data,
  input  logic [65:0]  lane1_data,
  input  logic [65:0]  lane2_data,
  input  logic [65:0]  lane3_data,
  input  logic [65:0]  lane4_data,
  input  logic [65:0]  lane5_data,
  input  logic [65:0]  lane6_data,
  input  logic [65:0]  lane7_data,
  input  logic         lane0_valid,
  input  logic         lane1_valid,
  input  logic         lane2_valid,
  input  logic         lane3_valid,
  input  logic         lane4_valid,
  input  logic         lane5_valid,
  input  logic         lane6_valid,
  input  logic         lane7_valid,

  // main stream in, west
  input  logic [31:0]  main_tdata,
  input  logic         main_tvalid,
  output logic         main_tready,

  // residual out, east
  output logic [31:0]  resid_tdata,
  output logic         resid_tvalid,
  input  logic         resid_tready,

  // DFE pass-through, west to east
  input  logic [255:0] dfe_in,
  output logic [255:0] dfe_out,

  // AHB-Lite, north
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hsel,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

endmodule
