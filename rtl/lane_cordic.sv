// Twelve-step CORDIC rotation, one micro-rotation a cycle. The directions
// depend on the angle alone, so the angle track runs one cycle ahead and
// hands each vector stage its direction in a register. A vector stage then
// holds a single add and no angle add, because two adds in series do not fit
// one cycle at the slow corner.

module lane_cordic #(
  parameter int TAG_W = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_valid,
  input  logic [TAG_W-1:0]  in_tag,
  input  logic [19:0]       in_re,
  input  logic [19:0]       in_im,
  input  logic [15:0]       in_angle,
  output logic              out_valid,
  output logic [TAG_W-1:0]  out_tag,
  output logic [19:0]       out_re,
  output logic [19:0]       out_im
);

  localparam int STEPS = 12;
  localparam int STEPS_PER_STAGE = 1;
  localparam int STAGES = STEPS / STEPS_PER_STAGE;

  // atan(2^-i) in units of 2^-16 turn
  function automatic logic signed [15:0] atan(input int i);
    case (i)
      0: return 16'sd8192;
      1: return 16'sd4836;
      2: return 16'sd2555;
      3: return 16'sd1297;
      4: return 16'sd651;
      5: return 16'sd326;
      6: return 16'sd163;
      7: return 16'sd81;
      8: return 16'sd41;
      9: return 16'sd20;
      10: return 16'sd10;
      default: return 16'sd5;
    endcase
  endfunction

  // angle track, one stage ahead of the vector
  logic signed [15:0]         angle [STAGES];
  logic [STEPS_PER_STAGE-1:0] turn  [STAGES];

  assign angle[0] = in_angle;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_angle
    logic signed [15:0]         next_angle;
    logic [STEPS_PER_STAGE-1:0] next_turn;

    always_comb begin
      logic signed [15:0] step_angle;
      step_angle = angle[stage];
      for (int s = 0; s < STEPS_PER_STAGE; s++) begin
        next_turn[s] = step_angle < 0;
        if (step_angle >= 0) begin
          step_angle = step_angle - atan(stage * STEPS_PER_STAGE + s);
        end else begin
          step_angle = step_angle + atan(stage * STEPS_PER_STAGE + s);
        end
      end
      next_angle = step_angle;
    end

    always_ff @(posedge clk) begin
      turn[stage] <= next_turn;
    end

    if (stage + 1 < STAGES) begin : g_next
      always_ff @(posedge clk) begin
        angle[stage + 1] <= next_angle;
      end
    end
  end

  // vector track, a direction bit of 1 turns clockwise
  logic               valid [STAGES + 2];
  logic [TAG_W-1:0]   tag   [STAGES + 2];
  logic signed [19:0] re    [STAGES + 2];
  logic signed [19:0] im    [STAGES + 2];

  assign valid[0] = in_valid;
  assign tag[0] = in_tag;
  assign re[0] = in_re;
  assign im[0] = in_im;

  always_ff @(posedge clk) begin
    tag[1] <= tag[0];
    re[1] <= re[0];
    im[1] <= im[0];
    if (rst) begin
      valid[1] <= 1'b0;
    end else begin
      valid[1] <= valid[0];
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_vector
    logic signed [19:0] next_re;
    logic signed [19:0] next_im;

    always_comb begin
      logic signed [19:0] step_re;
      logic signed [19:0] step_im;
      logic signed [19:0] shifted_re;
      logic signed [19:0] shifted_im;
      step_re = re[stage + 1];
      step_im = im[stage + 1];
      for (int s = 0; s < STEPS_PER_STAGE; s++) begin
        shifted_re = step_re >>> (stage * STEPS_PER_STAGE + s);
        shifted_im = step_im >>> (stage * STEPS_PER_STAGE + s);
        if (turn[stage][s]) begin
          step_re = step_re + shifted_im;
          step_im = step_im - shifted_re;
        end else begin
          step_re = step_re - shifted_im;
          step_im = step_im + shifted_re;
        end
      end
      next_re = step_re;
      next_im = step_im;
    end

    always_ff @(posedge clk) begin
      tag[stage + 2] <= tag[stage + 1];
      re[stage + 2] <= next_re;
      im[stage + 2] <= next_im;
      if (rst) begin
        valid[stage + 2] <= 1'b0;
      end else begin
        valid[stage + 2] <= valid[stage + 1];
      end
    end
  end

  assign out_valid = valid[STAGES + 1];
  assign out_tag = tag[STAGES + 1];
  assign out_re = re[STAGES + 1];
  assign out_im = im[STAGES + 1];

endmodule
