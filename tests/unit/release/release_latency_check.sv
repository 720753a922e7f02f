// Release latency across the hierarchy (design review O2, specification
// "Release latency"): a lane's marker flag leaves its flop in cycle 0, the
// top's central register holds the release in cycle 1, and the lane
// registers it at its input in cycle 2, within the four cycles allowed. For
// each lane, while neither the top's deskew nor the lane is in reset:
//   - a release in the central register had the lane's flag set in the cycle
//     before (no register between the lane's flag and the decision);
//   - the lane's input register holds the release in the next cycle, and
//     only then (no register between the central one and the lane).
// Bound into the top bench, which it reads through hierarchical names; the
// count of releases seen is printed at the end, and a run with none fails.
module release_latency_check;
  localparam int LANES = 8;

  logic       clk;
  logic       deskew_rst;
  logic [LANES-1:0] flag;
  logic [LANES-1:0] central;
  logic [LANES-1:0] lane_input;
  logic [LANES-1:0] lane_rst;

  assign clk = ral_tb.dut.core_clk;
  assign deskew_rst = ral_tb.dut.u_deskew.rst;
  assign flag = ral_tb.dut.sts_marker;
  assign central = ral_tb.dut.u_deskew.frm_release;
  assign lane_input = {ral_tb.dut.u_lane7.release_marker, ral_tb.dut.u_lane6.release_marker,
                       ral_tb.dut.u_lane5.release_marker, ral_tb.dut.u_lane4.release_marker,
                       ral_tb.dut.u_lane3.release_marker, ral_tb.dut.u_lane2.release_marker,
                       ral_tb.dut.u_lane1.release_marker, ral_tb.dut.u_lane0.release_marker};
  assign lane_rst = {ral_tb.dut.u_lane7.core_reset, ral_tb.dut.u_lane6.core_reset,
                     ral_tb.dut.u_lane5.core_reset, ral_tb.dut.u_lane4.core_reset,
                     ral_tb.dut.u_lane3.core_reset, ral_tb.dut.u_lane2.core_reset,
                     ral_tb.dut.u_lane1.core_reset, ral_tb.dut.u_lane0.core_reset};

  logic [LANES-1:0] flag_before = '0;
  logic [LANES-1:0] central_before = '0;
  logic [LANES-1:0] quiet_before = '0;
  longint releases = 0;
  longint errors = 0;

  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (!deskew_rst && !lane_rst[i]) begin
        if (central[i] && !flag_before[i]) begin
          $display("RELEASE LATENCY ERROR: lane %0d released at %0t without its flag in the cycle before", i, $time);
          errors++;
        end
        if (quiet_before[i] && lane_input[i] != central_before[i]) begin
          $display("RELEASE LATENCY ERROR: lane %0d input register %b at %0t, central register %b a cycle before",
                   i, lane_input[i], $time, central_before[i]);
          errors++;
        end
        if (central[i]) releases++;
      end
      quiet_before[i] <= !deskew_rst && !lane_rst[i];
    end
    flag_before <= flag;
    central_before <= central;
  end

  final begin
    if (errors == 0 && releases > 0)
      $display("RELEASE LATENCY PASS: %0d lane releases, each registered by its lane two cycles after its flag", releases);
    else
      $display("RELEASE LATENCY FAIL: %0d errors, %0d lane releases seen", errors, releases);
  end
endmodule

bind ral_tb release_latency_check u_release_latency_check ();
