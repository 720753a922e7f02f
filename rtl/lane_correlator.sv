// Correlation of the returned residual against the lane's own spectrum.
// Z of every bin that the lane sent waits in a FIFO, and a small queue keeps,
// for every block start, whether the lane was a member. The residual arrives
// for every block in the same bit-reversed order, and bins of member blocks
// are paired with the FIFO head to form P = R * conj(Z).

module lane_correlator
  import ral_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // block starts and membership at the start
  input  logic                start,
  input  logic                start_member,

  // Z from the ramp
  input  logic                z_valid,
  input  logic [FFT_W-1:0]    z_re,
  input  logic [FFT_W-1:0]    z_im,

  // R from the port register
  input  logic                res_valid,
  input  logic [FFT_W-1:0]    res_re,
  input  logic [FFT_W-1:0]    res_im,

  // P to the port register
  output logic                xsp_valid,
  output logic [XSP_W-1:0]    xsp_re,
  output logic [XSP_W-1:0]    xsp_im,

  input  logic                scan_en
);

  // Z waits from the ramp until R returns through the top, about seven bins
  // at the fixed top latency; the spare entries absorb more top delay.
  localparam int Z_DEPTH = 16;
  localparam int Z_PTR_W = $clog2(Z_DEPTH);

  // Blocks between a start and the end of its residual, three at most.
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);

  // Port register to port register is LANE_XSP_DELAY; the residual is
  // delayed ahead of the multiplier to fill the cycles the pipeline leaves.
  localparam int PIPE_DEPTH = 4;
  localparam int RES_PAD = LANE_XSP_DELAY - 2 - PIPE_DEPTH;

  if (RES_PAD < 0) begin : g_latency_check
    $error("lane_correlator pipeline is longer than the lane latency allows");
  end

  // residual delay
  logic             bin_valid;
  logic [FFT_W-1:0] bin_re;
  logic [FFT_W-1:0] bin_im;

  if (RES_PAD == 0) begin : g_no_pad
    assign bin_valid = res_valid;
    assign bin_re = res_re;
    assign bin_im = res_im;
  end else begin : g_pad
    logic             valid_pipe [RES_PAD];
    logic [FFT_W-1:0] re_pipe [RES_PAD];
    logic [FFT_W-1:0] im_pipe [RES_PAD];

    always_ff @(posedge clk) begin
      re_pipe[0] <= res_re;
      im_pipe[0] <= res_im;
      for (int d = 1; d < RES_PAD; d++) begin
        re_pipe[d] <= re_pipe[d - 1];
        im_pipe[d] <= im_pipe[d - 1];
      end
      if (rst) begin
        for (int d = 0; d < RES_PAD; d++) begin
          valid_pipe[d] <= 1'b0;
        end
      end else begin
        valid_pipe[0] <= res_valid;
        for (int d = 1; d < RES_PAD; d++) begin
          valid_pipe[d] <= valid_pipe[d - 1];
        end
      end
    end

    assign bin_valid = valid_pipe[RES_PAD - 1];
    assign bin_re = re_pipe[RES_PAD - 1];
    assign bin_im = im_pipe[RES_PAD - 1];
  end

  // membership of each started block
  logic [QUEUE_DEPTH-1:0] queue;
  logic [QUEUE_PTR_W:0]   queue_write;
  logic [QUEUE_PTR_W:0]   queue_read;
  logic [LOG_N-1:0]       bin_count;
  logic                   block_paired;
  logic                   first_bin;
  logic                   head_member;
  logic                   pair;

  assign first_bin = bin_valid && bin_count == '0;
  assign head_member = queue_write != queue_read && queue[queue_read[QUEUE_PTR_W-1:0]];
  assign pair = bin_valid && (first_bin ? head_member : block_paired);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue <= '0;
      queue_write <= '0;
      queue_read <= '0;
      bin_count <= '0;
      block_paired <= 1'b0;
    end else begin
      if (start) begin
        queue[queue_write[QUEUE_PTR_W-1:0]] <= start_member;
        queue_write <= queue_write + 1'b1;
      end
      if (first_bin && queue_write != queue_read) begin
        queue_read <= queue_read + 1'b1;
      end
      if (first_bin) begin
        block_paired <= head_member;
      end
      if (bin_valid) begin
        bin_count <= bin_count + 1'b1;
      end
    end
  end

  // Z FIFO, one clock gate a row
  logic [2*FFT_W-1:0] z_rows [Z_DEPTH];
  logic [Z_PTR_W-1:0] z_write;
  logic [Z_PTR_W-1:0] z_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      z_write <= '0;
      z_read <= '0;
    end else begin
      if (z_valid) begin
        z_write <= z_write + 1'b1;
      end
      if (pair) begin
        z_read <= z_read + 1'b1;
      end
    end
  end

  for (genvar row = 0; row < Z_DEPTH; row++) begin : g_row
    logic               row_clk;
    logic [2*FFT_W-1:0] row_entry;

    ral_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (z_valid && z_write == Z_PTR_W'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= {z_im, z_re};
    end

    assign z_rows[row] = row_entry;
  end

  // Operands are held for the two cycles of a bin. P.i = R.i*Z.i + R.q*Z.q
  // is formed in the first cycle and P.q = R.q*Z.i - R.i*Z.q in the second.
  // The R factors trade places between the two cycles and the one on Z.q is
  // negated a cycle ahead, so that no multiplexer sits in front of the
  // multipliers and no subtraction after them.
  logic                  valid_a;
  logic                  imaginary_a;
  logic signed [FFT_W:0] factor_i;
  logic signed [FFT_W:0] factor_q;
  logic signed [FFT_W:0] negated_re;
  logic signed [FFT_W-1:0] s_re;
  logic signed [FFT_W-1:0] s_im;

  always_ff @(posedge clk) begin
    if (pair) begin
      factor_i <= (FFT_W + 1)'($signed(bin_re));
      factor_q <= (FFT_W + 1)'($signed(bin_im));
      negated_re <= -(FFT_W + 1)'($signed(bin_re));
      {s_im, s_re} <= z_rows[z_read];
    end else if (valid_a && !imaginary_a) begin
      factor_i <= factor_q;
      factor_q <= negated_re;
    end
    if (rst) begin
      valid_a <= 1'b0;
      imaginary_a <= 1'b0;
    end else begin
      valid_a <= pair || (valid_a && !imaginary_a);
      imaginary_a <= valid_a && !imaginary_a;
    end
  end

  // products in carry-save form
  logic [36:0] i_sum;
  logic [36:0] i_carry;
  logic [36:0] q_sum;
  logic [36:0] q_carry;
  logic        valid_b;
  logic        imaginary_b;

  fft_multiplier #(
    .SAMPLE_W  (FFT_W + 1),
    .FACTOR_W  (FFT_W),
    .PRODUCT_W (37)
  ) u_multiplier_i (
    .clk           (clk),
    .sample        (factor_i),
    .factor        (s_re),
    .product_sum   (i_sum),
    .product_carry (i_carry)
  );

  fft_multiplier #(
    .SAMPLE_W  (FFT_W + 1),
    .FACTOR_W  (FFT_W),
    .PRODUCT_W (37)
  ) u_multiplier_q (
    .clk           (clk),
    .sample        (factor_q),
    .factor        (s_im),
    .product_sum   (q_sum),
    .product_carry (q_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_b <= 1'b0;
      imaginary_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      imaginary_b <= imaginary_a;
    end
  end

  // sum with rounding, P is the top bits
  logic [36:0] sum;

  assign sum = i_sum + i_carry + q_sum + q_carry + 37'd32768;

  always_ff @(posedge clk) begin
    if (valid_b && !imaginary_b) begin
      xsp_re <= XSP_W'($signed(sum[36:16]));
    end
    if (valid_b && imaginary_b) begin
      xsp_im <= XSP_W'($signed(sum[36:16]));
    end
    if (rst) begin
      xsp_valid <= 1'b0;
    end else begin
      xsp_valid <= valid_b && imaginary_b;
    end
  end

endmodule
