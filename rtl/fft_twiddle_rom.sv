// Twiddle factors of a segment of POINTS samples, by position in the segment.
module fft_twiddle_rom #(
  parameter int POINTS = 8
)(
  input  logic [$clog2(POINTS)-1:0] index,
  input  logic                      inverse,
  output logic [15:0]               w_re,
  output logic [15:0]               w_im
);

  localparam real PI = 3.141592653589793;

  typedef logic [16*POINTS-1:0] table_t;

  // exponent n * m for position q * POINTS/4 + n, with m = 0, 2, 1, 3
  function automatic int exponent(int position);
    int quarter;
    int offset;
    quarter = position / (POINTS / 4);
    offset = position % (POINTS / 4);
    case (quarter)
      1: return 2 * offset;
      2: return offset;
      3: return 3 * offset;
      default: return 0;
    endcase
  endfunction

  function automatic logic [15:0] rounded(real value);
    return 16'(int'($floor(value + 0.5)));
  endfunction

  function automatic table_t cosine_table();
    table_t result;
    for (int p = 0; p < POINTS; p++) begin
      result[16*p +: 16] = rounded(16384.0 * $cos(2.0 * PI * exponent(p) / POINTS));
    end
    return result;
  endfunction

  // the inverse table is rounded on its own rather than negated
  function automatic table_t sine_table(bit conjugate);
    table_t result;
    for (int p = 0; p < POINTS; p++) begin
      if (conjugate) begin
        result[16*p +: 16] = rounded(16384.0 * $sin(2.0 * PI * exponent(p) / POINTS));
      end else begin
        result[16*p +: 16] = rounded(-16384.0 * $sin(2.0 * PI * exponent(p) / POINTS));
      end
    end
    return result;
  endfunction

  localparam table_t COSINE = cosine_table();
  localparam table_t SINE_FORWARD = sine_table(1'b0);
  localparam table_t SINE_INVERSE = sine_table(1'b1);

  assign w_re = COSINE[16*index +: 16];
  assign w_im = inverse ? SINE_INVERSE[16*index +: 16] : SINE_FORWARD[16*index +: 16];

endmodule
