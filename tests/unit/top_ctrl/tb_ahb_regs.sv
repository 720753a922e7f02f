// AHB subordinate and register file: accesses, errors and resets

`timescale 1ps / 1ps

module tb_ahb_regs;
  import ral_pkg::*;

  logic hclk = 0;
  logic core_clk = 0;
  always #2000 hclk = !hclk;
  always #444 core_clk = !core_clk;

  logic        hrst_n = 0;
  logic        core_rst_n = 0;
  logic        hrst;
  logic        core_rst;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hsel = 0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        access_start;
  logic        access_write;
  logic [12:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] track_enable;
  logic [9:0]  bulk_delay;
  logic [8:0]  deskew_cycles;
  logic [3:0]  leak_shift;
  logic [5:0]  gain_shift;
  logic [5:0]  phase_shift;
  logic [5:0]  slope_shift;
  logic        param_write;
  logic [2:0]  param_lane;
  logic [1:0]  param_sel;
  logic [31:0] param_data;
  logic [31:0] param_read_data;
  logic        window_req;
  logic [2:0]  window_lane;
  logic        window_part;
  logic [5:0]  window_bin;
  logic        window_ack;
  logic [31:0] window_data;

  ral_reset_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .test_mode(1'b0), .rst(core_rst));
  ral_reset_sync u_hclk_reset (.clk(hclk), .rst_n(hrst_n), .test_mode(1'b0), .rst(hrst));

  top_ahb u_ahb (
    .test_mode  (1'b0),
    .ahb_hready (ahb_hreadyout),
    .clk        (core_clk),
    .rst        (core_rst),
    .*
  );

  top_regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .sts_locked   (8'h3c),
    .sts_overflow ('0),
    .joined       (8'h0c),
    .w0           (10'd321),
    .block_count  (32'd77),
    .drop_count   (32'd5),
    .*
  );

  // parameter store and accumulator window stand-ins
  logic [31:0] params [LANES][3];
  int window_wait = 0;
  always @(posedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < LANES; i++) for (int s = 0; s < 3; s++) params[i][s] <= '0;
    end else if (param_write) begin
      params[param_lane][param_sel] <= param_data;
    end
    window_ack <= 1'b0;
    if (window_req && !window_ack) begin
      window_wait <= window_wait + 1;
      if (window_wait == 30) begin
        window_ack <= 1'b1;
        window_data <= {16'hacc0, 3'd0, window_part, window_lane, 3'd0, window_bin};
        window_wait <= 0;
      end
    end
  end
  assign param_read_data = params[param_lane][param_sel];

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, what);
      errors++;
    end
  endtask

  // One transfer, driven 1 ps after each hclk edge. The response is the
  // hresp of the last data-phase cycle, and error_shape is 1 when an ERROR
  // came as the two-cycle response.
  task automatic transfer(input bit write, input logic [31:0] address, input logic [2:0] size, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic resp, output bit error_shape);
    int waits;
    logic ready_before;
    logic first_resp;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hsel = 1'b1;
    do begin
      ready_before = ahb_hreadyout;
      @(posedge hclk);
      #1;
    end while (!ready_before);
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    ahb_hwdata = wdata;
    waits = 0;
    first_resp = 0;
    while (!ahb_hreadyout && waits < 400) begin
      if (ahb_hresp) first_resp = 1;
      @(posedge hclk);
      #1;
      waits++;
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp;
    error_shape = resp && first_resp;
    @(posedge hclk);
    #1;
  endtask

  task automatic read_expect(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic resp;
    bit shape;
    transfer(0, address, 3'd2, '0, rdata, resp, shape);
    check(!resp && rdata === expected, $sformatf("%s: read %h resp %0d, expected %h", what, rdata, resp, expected));
  endtask

  task automatic write_expect(input logic [31:0] address, input logic [31:0] data, input logic expected_resp, input string what);
    logic [31:0] rdata;
    logic resp;
    bit shape;
    transfer(1, address, 3'd2, data, rdata, resp, shape);
    check(resp == expected_resp && (!resp || shape), $sformatf("%s: response %0d", what, resp));
  endtask

  task automatic error_expect(input bit write, input logic [31:0] address, input logic [2:0] size, input string what);
    logic [31:0] rdata;
    logic resp;
    bit shape;
    transfer(write, address, size, 32'h1234, rdata, resp, shape);
    check(resp && shape, $sformatf("%s: two-cycle ERROR expected", what));
  endtask

  initial begin
    logic [31:0] rdata;
    logic resp;
    bit shape;
    repeat (6) @(posedge hclk);
    #1;
    hrst_n = 1;
    core_rst_n = 1;
    repeat (4) @(posedge hclk);
    #1;

    // reads, writes and reset values
    read_expect(32'h000, 32'h52414C01, "ID");
    read_expect(32'h00C, 32'd64, "BULK_DELAY reset");
    read_expect(32'h010, 32'(DESKEW_CYCLES_DEFAULT), "DESKEW_CYCLES reset");
    read_expect(32'h018, 32'h00202020, "LOOP_SHIFT reset");
    write_expect(32'h004, 32'hffff_ffa5, 0, "LANE_ENABLE write");
    read_expect(32'h004, 32'h0000_00a5, "LANE_ENABLE reserved bits");
    write_expect(32'h018, 32'hffff_ffff, 0, "LOOP_SHIFT write");
    read_expect(32'h018, 32'h003f3f3f, "LOOP_SHIFT fields");
    read_expect(32'h01C, 32'h00010c3c, "STATUS");
    read_expect(32'h024, 32'd321, "W0");
    read_expect(32'h028, 32'd77, "BLOCK_COUNT");
    write_expect(32'h000, 32'h0, 0, "write to ID ignored");
    read_expect(32'h000, 32'h52414C01, "ID after write");
    write_expect(32'h134, 32'hdeadbeef, 0, "PHASE(3) write");
    read_expect(32'h134, 32'hdeadbeef, "PHASE(3)");
    read_expect(32'h800 + 4 * (512 + 64 * 2 + 5), 32'hacc0_0000 | (1 << 12) | (2 << 9) | 5, "ACC window");

    // errors
    error_expect(0, 32'h004, 3'd1, "halfword read");
    error_expect(1, 32'h004, 3'd0, "byte write");
    error_expect(0, 32'h030, 3'd2, "unmapped 0x030");
    error_expect(0, 32'h10C, 3'd2, "unmapped 0x10C");
    error_expect(0, 32'h006, 3'd2, "unaligned");
    error_expect(1, 32'h800, 3'd2, "write to the ACC window");
    error_expect(0, 32'h800 + 4 * N, 3'd2, "ACC window bin N");
    error_expect(0, 32'h1800, 3'd2, "beyond the ACC window");
    read_expect(32'h004, 32'h0000_00a5, "read after errors");

    // core reset in mid-access: the window read waits, so reset lands in it
    fork
      transfer(0, 32'h800, 3'd2, '0, rdata, resp, shape);
      begin
        repeat (3) @(posedge hclk);
        #1;
        core_rst_n = 0;
      end
    join
    check(resp && shape, "access cut by core reset ends with ERROR");
    error_expect(0, 32'h000, 3'd2, "access during core reset");
    repeat (12) @(posedge hclk);
    #1;
    core_rst_n = 1;
    error_expect(1, 32'h004, 3'd2, "access right at the end of core reset, still in reset on hclk");
    read_expect(32'h004, 32'h0, "first access after core reset, LANE_ENABLE cleared");
    read_expect(32'h134, 32'h0, "parameters cleared by core reset");

    // hclk reset in mid-access, then an access in the first cycle after it
    write_expect(32'h008, 32'h5a, 0, "TRACK_ENABLE write");
    fork
      transfer(0, 32'h800 + 4 * 7, 3'd2, '0, rdata, resp, shape);
      begin
        repeat (2) @(posedge hclk);
        #500;
        hrst_n = 0;
        #1;
        check(ahb_hreadyout && !ahb_hresp, "hreadyout high and OKAY at once in hclk reset");
        repeat (4) @(posedge hclk);
        #1;
        check(ahb_hreadyout && !ahb_hresp, "hreadyout high and OKAY in hclk reset");
        hrst_n = 1;
      end
    join
    #1;
    read_expect(32'h008, 32'h5a, "access in the first cycle after hclk reset");
    read_expect(32'h800 + 4 * 9, 32'hacc0_0009, "window read after hclk reset");
    read_expect(32'h800 + 4 * 10, 32'hacc0_000a, "next window read, no stale acknowledge");

    $display("%s: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
