// Unit testbench of lane_fft and top_fft against the reference-model vectors.
module fft_tb;
  import ral_pkg::*;

  logic clk = 1'b0;

  always #1 clk = !clk;

  // lane engine
  logic                lane_rst;
  logic                lane_in_valid;
  logic                lane_in_first;
  logic                lane_in_inverse;
  logic [SAMPLE_W-1:0] lane_in_re;
  logic [SAMPLE_W-1:0] lane_in_im;
  logic                lane_out_valid;
  logic                lane_out_first;
  logic [FFT_W-1:0]    lane_out_re;
  logic [FFT_W-1:0]    lane_out_im;
  logic                lane_done;
  int                  lane_errors;
  int                  lane_checked;

  lane_fft u_lane_fft (
    .clk       (clk),
    .rst       (lane_rst),
    .in_valid  (lane_in_valid),
    .in_first  (lane_in_first),
    .in_re     (lane_in_re),
    .in_im     (lane_in_im),
    .out_valid (lane_out_valid),
    .out_first (lane_out_first),
    .out_re    (lane_out_re),
    .out_im    (lane_out_im)
  );

  fft_player #(
    .NAME          ("lane"),
    .INPUT_W       (SAMPLE_W),
    .POINTS        (N),
    .LATENCY       (LANE_FFT_LATENCY),
    .CHECK_INVERSE (1'b0)
  ) u_lane_player (
    .clk         (clk),
    .rst         (lane_rst),
    .in_valid    (lane_in_valid),
    .in_first    (lane_in_first),
    .in_inverse  (lane_in_inverse),
    .in_re       (lane_in_re),
    .in_im       (lane_in_im),
    .out_valid   (lane_out_valid),
    .out_first   (lane_out_first),
    .out_inverse (1'b0),
    .out_re      (lane_out_re),
    .out_im      (lane_out_im),
    .done        (lane_done),
    .errors      (lane_errors),
    .checked     (lane_checked)
  );

  // top engine
  logic             top_rst;
  logic             top_in_valid;
  logic             top_in_first;
  logic             top_in_inverse;
  logic [FFT_W-1:0] top_in_re;
  logic [FFT_W-1:0] top_in_im;
  logic             top_out_valid;
  logic             top_out_first;
  logic             top_out_inverse;
  logic [FFT_W-1:0] top_out_re;
  logic [FFT_W-1:0] top_out_im;
  logic             top_done;
  int               top_errors;
  int               top_checked;

  top_fft u_top_fft (
    .clk         (clk),
    .rst         (top_rst),
    .in_valid    (top_in_valid),
    .in_first    (top_in_first),
    .in_inverse  (top_in_inverse),
    .in_re       (top_in_re),
    .in_im       (top_in_im),
    .out_valid   (top_out_valid),
    .out_first   (top_out_first),
    .out_inverse (top_out_inverse),
    .out_re      (top_out_re),
    .out_im      (top_out_im)
  );

  fft_player #(
    .NAME          ("top"),
    .INPUT_W       (FFT_W),
    .POINTS        (N),
    .LATENCY       (TOP_FFT_LATENCY),
    .CHECK_INVERSE (1'b1)
  ) u_top_player (
    .clk         (clk),
    .rst         (top_rst),
    .in_valid    (top_in_valid),
    .in_first    (top_in_first),
    .in_inverse  (top_in_inverse),
    .in_re       (top_in_re),
    .in_im       (top_in_im),
    .out_valid   (top_out_valid),
    .out_first   (top_out_first),
    .out_inverse (top_out_inverse),
    .out_re      (top_out_re),
    .out_im      (top_out_im),
    .done        (top_done),
    .errors      (top_errors),
    .checked     (top_checked)
  );

  // verdict
  initial begin
    wait (lane_done && top_done);
    $display("lane_fft: %0d bins checked, %0d errors", lane_checked, lane_errors);
    $display("top_fft: %0d bins checked, %0d errors", top_checked, top_errors);
    if (lane_errors != 0 || top_errors != 0 || lane_checked == 0 || top_checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
