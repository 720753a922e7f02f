`timescale 1ps / 1fs

// Four-state reset check of ral_top: control outputs must be 0 or 1 once every reset is released

module xcheck_tb;

  localparam real CORE_PS = 888.9;
  localparam real HCLK_PS = 4000.0;
  localparam real RCLK_PS = 7999.0;
  localparam int  CORE_RESET_CYCLES = 40;
  localparam int  HCLK_RESET_CYCLES = 4;
  localparam int  RCLK_RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 2000;

  // clocks
  logic       core_clk = 1'b0;
  logic       hclk = 1'b0;
  logic [7:0] rclk = '0;

  always #(CORE_PS / 2.0) core_clk = ~core_clk;
  always #(HCLK_PS / 2.0) hclk = ~hclk;

  // Each lane clock starts at its own phase, as the SerDes lanes do.
  for (genvar lane = 0; lane < 8; lane++) begin : g_rclk
    initial begin
      #(lane * 997.0);
      forever #(RCLK_PS / 2.0) rclk[lane] = ~rclk[lane];
    end
  end

  // resets, asserted from the start
`ifdef XCHECK_CORE_RESET_X
  logic       core_rst_n = 1'bx;
`else
  logic       core_rst_n = 1'b0;
`endif
  logic       hrst_n = 1'b0;
  logic [7:0] rrst_n = '0;

  // Inputs that carry data are left unknown. Valids and selects are idle.
  logic [65:0]  lane_data [8];
  logic [31:0]  main_tdata;
  logic [255:0] dfe_in;
  logic [31:0]  ahb_haddr;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic [ral_pkg::TOP_SCAN_PORTS-1:0] scan_in;

  // control outputs
  logic         main_tready;
  logic         resid_tvalid;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // data outputs
  logic [31:0]  resid_tdata;
  logic [255:0] dfe_out;
  logic [31:0]  ahb_hrdata;
  logic [ral_pkg::TOP_SCAN_PORTS-1:0] scan_out;

  ral_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .rclk0         (rclk[0]),
    .rclk1         (rclk[1]),
    .rclk2         (rclk[2]),
    .rclk3         (rclk[3]),
    .rclk4         (rclk[4]),
    .rclk5         (rclk[5]),
    .rclk6         (rclk[6]),
    .rclk7         (rclk[7]),
    .rrst0_n       (rrst_n[0]),
    .rrst1_n       (rrst_n[1]),
    .rrst2_n       (rrst_n[2]),
    .rrst3_n       (rrst_n[3]),
    .rrst4_n       (rrst_n[4]),
    .rrst5_n       (rrst_n[5]),
    .rrst6_n       (rrst_n[6]),
    .rrst7_n       (rrst_n[7]),
    .lane0_data    (lane_data[0]),
    .lane1_data    (lane_data[1]),
    .lane2_data    (lane_data[2]),
    .lane3_data    (lane_data[3]),
    .lane4_data    (lane_data[4]),
    .lane5_data    (lane_data[5]),
    .lane6_data    (lane_data[6]),
    .lane7_data    (lane_data[7]),
    .lane0_valid   (1'b0),
    .lane1_valid   (1'b0),
    .lane2_valid   (1'b0),
    .lane3_valid   (1'b0),
    .lane4_valid   (1'b0),
    .lane5_valid   (1'b0),
    .lane6_valid   (1'b0),
    .lane7_valid   (1'b0),
    .main_tdata    (main_tdata),
    .main_tvalid   (1'b0),
    .main_tready   (main_tready),
    .resid_tdata   (resid_tdata),
    .resid_tvalid  (resid_tvalid),
    .resid_tready  (1'b1),
    .dfe_in        (dfe_in),
    .dfe_out       (dfe_out),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hsel      (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Each reset is held for its minimum length and then released. A planted
  // case defines XCHECK_CORE_RESET_X to leave the core reset pin unknown
  // throughout.
  logic released = 1'b0;
  realtime released_at;

  logic       core_done = 1'b0;
  logic       hclk_done = 1'b0;
  logic [7:0] rclk_done = '0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
`ifndef XCHECK_CORE_RESET_X
    core_rst_n <= 1'b1;
`endif
    core_done = 1'b1;
  end

  initial begin
    repeat (HCLK_RESET_CYCLES) @(posedge hclk);
    hrst_n <= 1'b1;
    hclk_done = 1'b1;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_rrst
    initial begin
      repeat (RCLK_RESET_CYCLES) @(posedge rclk[lane]);
      rrst_n[lane] <= 1'b1;
      rclk_done[lane] = 1'b1;
    end
  end

  initial begin
    wait (core_done && hclk_done && &rclk_done);
    released_at = $realtime;
    released = 1'b1;
  end

  // Sampled in the middle of every core cycle from the release on
  int samples = 0;
  int unknown = 0;

  always @(negedge core_clk) begin
    if (released) begin
      samples++;
      // Icarus 13 gives $isunknown of a concatenation wrongly, so the
      // reduction is used.
      if ((^{main_tready, resid_tvalid, ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        unknown++;
        if (unknown <= 5) begin
          $display("XCHECK unknown at %0.1f ns: main_tready=%b resid_tvalid=%b ahb_hreadyout=%b ahb_hresp=%b",
                   $realtime / 1000.0, main_tready, resid_tvalid, ahb_hreadyout, ahb_hresp);
        end
      end
      if (samples == CHECK_CYCLES) begin
        $display("xcheck released_ns %0.1f", released_at / 1000.0);
        $display("xcheck samples %0d", samples);
        $display("xcheck unknown_samples %0d", unknown);
        if (unknown == 0) begin
          $display("XCHECK PASS");
          $finish;
        end else begin
          $display("XCHECK FAIL");
          $fatal(1, "control outputs unknown after reset");
        end
      end
    end
  end

endmodule
