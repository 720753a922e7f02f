// Plays one vector file into a transform engine and checks its output cycle by cycle.
module fft_player #(
  parameter string NAME          = "lane",
  parameter int    INPUT_W       = 16,
  parameter int    POINTS        = 32,
  parameter int    LATENCY       = 0,
  parameter bit    CHECK_INVERSE = 1'b1
)(
  input  logic               clk,
  output logic               rst,

  output logic               in_valid,
  output logic               in_first,
  output logic               in_inverse,
  output logic [INPUT_W-1:0] in_re,
  output logic [INPUT_W-1:0] in_im,

  input  logic               out_valid,
  input  logic               out_first,
  input  logic               out_inverse,
  input  logic [17:0]        out_re,
  input  logic [17:0]        out_im,

  output logic               done,
  output int                 errors,
  output int                 checked
);

  typedef struct packed {
    int kind;
    int cycle;
    int first;
    int inverse;
    int re;
    int im;
  } event_t;

  localparam int EVENTS = 32768;

  event_t stimulus [EVENTS];
  event_t expected [EVENTS];
  int     resets [EVENTS];
  int     stimulus_count;
  int     expected_count;
  int     reset_count;
  int     stimulus_next;
  int     expected_next;
  int     reset_next;
  int     last_cycle;
  int     cycle;

  // vector file
  initial begin
    string path;
    string kind;
    int    file;
    int    fields;
    int    value;
    int    at;
    int    first;
    int    inverse;
    int    re;
    int    im;
    event_t item;

    if (!$value$plusargs({NAME, "=%s"}, path)) begin
      $fatal(1, "%s: no vector file, give +%s=<path>", NAME, NAME);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "%s: cannot open %s", NAME, path);
    end
    last_cycle = 0;
    stimulus_count = 0;
    expected_count = 0;
    reset_count = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s", kind);
      if (fields != 1) begin
        break;
      end
      if (kind == "#") begin
        void'($fgets(kind, file));
      end else if (kind == "N") begin
        void'($fscanf(file, "%d", value));
        if (value != POINTS) begin
          $fatal(1, "%s: file is for N = %0d, the design has N = %0d", NAME, value, POINTS);
        end
      end else if (kind == "L") begin
        void'($fscanf(file, "%d", value));
        if (value != LATENCY) begin
          $fatal(1, "%s: file latency %0d, package latency %0d", NAME, value, LATENCY);
        end
      end else if (kind == "R") begin
        void'($fscanf(file, "%d", value));
        resets[reset_count] = value;
        reset_count++;
        last_cycle = value;
      end else begin
        void'($fscanf(file, "%d %d %d %d %d", at, first, inverse, re, im));
        item.kind = 0;
        item.cycle = at;
        item.first = first;
        item.inverse = inverse;
        item.re = re;
        item.im = im;
        if (kind == "I") begin
          stimulus[stimulus_count] = item;
          stimulus_count++;
        end else begin
          expected[expected_count] = item;
          expected_count++;
        end
        last_cycle = item.cycle;
      end
    end
    $fclose(file);
    $display("%s: %0d inputs, %0d outputs, %0d reset cycles from %s",
             NAME, stimulus_count, expected_count, reset_count, path);
  end

  // drive the inputs of one cycle
  task automatic drive(int at);
    event_t item;
    rst = (reset_next < reset_count && resets[reset_next] == at);
    if (rst) begin
      reset_next++;
    end
    item = stimulus[stimulus_next];
    if (stimulus_next < stimulus_count && item.cycle == at) begin
      in_valid = 1'b1;
      in_first = (item.first != 0);
      in_inverse = (item.inverse != 0);
      in_re = INPUT_W'(item.re);
      in_im = INPUT_W'(item.im);
      stimulus_next++;
    end else begin
      // idle cycles carry noise to show that the engine ignores them
      in_valid = 1'b0;
      in_first = 1'($urandom);
      in_inverse = 1'($urandom);
      in_re = INPUT_W'($urandom);
      in_im = INPUT_W'($urandom);
    end
  endtask

  // check the outputs of one cycle
  task automatic check(int at);
    logic   ok;
    int     got_re;
    int     got_im;
    event_t item;
    item = expected[expected_next];
    if (expected_next < expected_count && item.cycle == at) begin
      got_re = $signed(out_re);
      got_im = $signed(out_im);
      ok = (^{out_valid, out_first, out_inverse, out_re, out_im} !== 1'bx);
      ok = ok && out_valid && out_first == (item.first != 0);
      ok = ok && (!CHECK_INVERSE || out_inverse == (item.inverse != 0));
      ok = ok && got_re == item.re && got_im == item.im;
      if (!ok) begin
        errors++;
        if (errors <= 10) begin
          $display("%s: cycle %0d: got valid %0d first %0d inverse %0d (%0d, %0d), expected first %0d inverse %0d (%0d, %0d)",
                   NAME, at, out_valid, out_first, out_inverse, $signed(out_re), $signed(out_im),
                   item.first, item.inverse, item.re, item.im);
        end
      end
      checked++;
      expected_next++;
    end else if (out_valid !== 1'b0) begin
      errors++;
      if (errors <= 10) begin
        $display("%s: cycle %0d: out_valid is %b where no output is expected", NAME, at, out_valid);
      end
    end
  endtask

  // inputs and outputs of a cycle change at its rising edge and are handled
  // at the falling edge
  initial begin
    errors = 0;
    checked = 0;
    stimulus_next = 0;
    expected_next = 0;
    reset_next = 0;
    done = 1'b0;
    rst = 1'b1;
    in_valid = 1'b0;
    for (cycle = 0; cycle <= last_cycle + 4 * POINTS + 40; cycle++) begin
      @(negedge clk);
      check(cycle);
      drive(cycle);
    end
    done = 1'b1;
  end

endmodule
