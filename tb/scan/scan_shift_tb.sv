// Scan shift through every chain of a level's netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;

  logic clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  ral_top dut (
    .core_clk   (clock),
    .hclk       (clock),
    .rclk0      (clock),
    .rclk1      (clock),
    .rclk2      (clock),
    .rclk3      (clock),
    .rclk4      (clock),
    .rclk5      (clock),
    .rclk6      (clock),
    .rclk7      (clock),
    .core_rst_n (1'b1),
    .hrst_n     (1'b1),
    .rrst0_n    (1'b1),
    .rrst1_n    (1'b1),
    .rrst2_n    (1'b1),
    .rrst3_n    (1'b1),
    .rrst4_n    (1'b1),
    .rrst5_n    (1'b1),
    .rrst6_n    (1'b1),
    .rrst7_n    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  ral_lane dut (
    .core_clk  (clock),
    .rclk      (clock),
    .core_rst  (1'b0),
    .rrst_n    (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Chain plan: port, clock domain and length on each line
  int length [PORTS];
  string domain [PORTS];
  int longest = 0;
  int chains = 0;

  initial begin
    int file;
    int port;
    int flops;
    string name;
    file = $fopen(`SCAN_PLAN, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain plan %s", `SCAN_PLAN);
    end
    while ($fscanf(file, "%d %s %d", port, name, flops) == 3) begin
      if (port < 0 || port >= PORTS || length[port] != 0) begin
        $fatal(1, "chain plan names port %0d twice or out of range", port);
      end
      length[port] = flops;
      domain[port] = name;
      longest = flops > longest ? flops : longest;
      chains++;
    end
    $fclose(file);
  end

  // Shift, every clock at 100 MHz and the resets inactive. Functional inputs
  // stay open: with scan_en at 1 no flop takes its D input.
  localparam int MAX_CYCLES = 4096;
  logic [PORTS-1:0] sent [MAX_CYCLES];
  int compared [PORTS];
  int mismatches [PORTS];

  always #5 clock = ~clock;

  initial begin
    int cycles;
    int failed;
    logic expected;
    #1;
    cycles = 2 * longest;
    if (chains == 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "chain plan has %0d chains, the longest of %0d flops", chains, longest);
    end

    // Bits go in after each falling edge, and the outputs of the previous
    // rising edge are read there too. Each SDFH passes SI to QN inverted, so
    // a chain of L flops returns a bit L edges later, inverted when L is odd.
    // The shift runs for twice the longest chain, so that a full load of
    // random bits crosses every chain.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int port = 0; port < PORTS; port++) begin
        if (length[port] > 0 && cycle >= length[port]) begin
          expected = sent[cycle - length[port]][port] ^ length[port][0];
          compared[port]++;
          if (scan_out[port] !== expected) begin
            if (mismatches[port] < 4) begin
              $display("chain %0d: bit %0d read %b, expected %b", port, cycle - length[port], scan_out[port], expected);
            end
            mismatches[port]++;
          end
        end
      end
      sent[cycle % MAX_CYCLES] = PORTS'({$urandom, $urandom, $urandom, $urandom});
      scan_in = sent[cycle % MAX_CYCLES];
    end

    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (length[port] > 0) begin
        $display("chain %0d (%s): %0d flops, %0d bits compared, %0d mismatches",
          port, domain[port], length[port], compared[port], mismatches[port]);
        if (mismatches[port] != 0 || compared[port] < length[port]) begin
          failed++;
        end
      end
    end
    $display("%0d passed, %0d failed", chains - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
