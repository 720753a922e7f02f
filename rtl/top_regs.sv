// Control and status registers in the core domain

module top_regs
  import ral_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // accesses from the AHB crossing, already decoded as legal
  input  logic               access_start,
  input  logic               access_write,
  input  logic [12:0]        access_address,
  input  logic [31:0]        access_wdata,
  output logic               access_done,
  output logic [31:0]        access_rdata,

  // control
  output logic [LANES-1:0]   lane_enable,
  output logic [LANES-1:0]   track_enable,
  output logic [9:0]         bulk_delay,
  output logic [8:0]         deskew_cycles,
  output logic [3:0]         leak_shift,
  output logic [5:0]         gain_shift,
  output logic [5:0]         phase_shift,
  output logic [5:0]         slope_shift,

  // status
  input  logic [LANES-1:0]   sts_locked,
  input  logic [LANES-1:0]   sts_overflow,
  input  logic [LANES-1:0]   joined,
  input  logic [9:0]         w0,
  input  logic [31:0]        block_count,
  input  logic [31:0]        drop_count,

  // lane parameters, kept in top_track
  output logic               param_write,
  output logic [2:0]         param_lane,
  output logic [1:0]         param_sel,
  output logic [31:0]        param_data,
  input  logic [31:0]        param_read_data,

  // accumulator window
  output logic               window_req,
  output logic [2:0]         window_lane,
  output logic               window_part,
  output logic [5:0]         window_bin,
  input  logic               window_ack,
  input  logic [ACC_W-1:0]   window_data
);

  localparam logic [31:0] ID_VALUE = 32'h52414C01;

  logic [LANES-1:0] error_flags;
  logic             is_window;
  logic             is_param;
  logic [31:0]      register_value;
  logic             write;
  logic [31:0]      access_rdata_n;
  logic             register_pending;
  logic             read_param;
  logic [11:0]      word_pick;

  // decode
  assign is_window = access_address[12:11] != 2'b00;
  assign is_param = (access_address[12:8] == 5'h01);
  assign write = access_start && access_write;

  assign param_lane = access_address[6:4];
  assign param_sel = access_address[3:2];
  assign param_data = access_wdata;
  assign param_write = write && is_param;

  always_comb begin
    logic [9:0] index;
    index = 10'((access_address - 13'h800) >> 2);
    window_part = index[9];
    window_lane = index[8:6];
    window_bin = index[5:0];
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= '0;
      track_enable <= '0;
      bulk_delay <= 10'(BULK_DELAY_DEFAULT);
      deskew_cycles <= 9'(DESKEW_CYCLES_DEFAULT);
      leak_shift <= '0;
      gain_shift <= 6'd32;
      phase_shift <= 6'd32;
      slope_shift <= 6'd32;
    end else if (write && !is_param && !is_window) begin
      case (access_address[5:2])
        4'h1: lane_enable <= access_wdata[LANES-1:0];
        4'h2: track_enable <= access_wdata[LANES-1:0];
        4'h3: bulk_delay <= access_wdata[9:0];
        4'h4: deskew_cycles <= access_wdata[8:0];
        4'h5: leak_shift <= access_wdata[3:0];
        4'h6: begin
          gain_shift <= access_wdata[5:0];
          phase_shift <= access_wdata[13:8];
          slope_shift <= access_wdata[21:16];
        end
        default: ;
      endcase
    end
  end

  // A new overflow sets its bit even in the cycle that a 1 clears it.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_flags <= '0;
    end else begin
      if (write && !is_param && !is_window && access_address[5:2] == 4'h8) begin
        error_flags <= (error_flags & ~access_wdata[LANES-1:0]) | sts_overflow;
      end else begin
        error_flags <= error_flags | sts_overflow;
      end
    end
  end

  // A register access completes a cycle after it starts, and its read data
  // is taken then from selects registered in the first cycle, because the
  // address decode and the word select did not fit in one cycle. The address
  // holds until the next access.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 12; k++) begin
      word_pick[k] <= access_address[5:2] == 4'(k);
    end
    read_param <= is_param;
  end

  // Read, as an OR of words under decoded selects, which the flow maps to
  // fewer cells than a multiplexer tree. Offsets past 0x02C read as zero.
  always_comb begin
    logic [31:0] words [12];
    words[0] = ID_VALUE;
    words[1] = 32'(lane_enable);
    words[2] = 32'(track_enable);
    words[3] = 32'(bulk_delay);
    words[4] = 32'(deskew_cycles);
    words[5] = 32'(leak_shift);
    words[6] = {10'd0, slope_shift, 2'd0, phase_shift, 2'd0, gain_shift};
    words[7] = {15'd0, joined != '0, joined, sts_locked};
    words[8] = 32'(error_flags);
    words[9] = 32'(w0);
    words[10] = block_count;
    words[11] = drop_count;
    register_value = '0;
    for (int k = 0; k < 12; k++) begin
      register_value = register_value | ({32{word_pick[k]}} & words[k]);
    end
  end

  // completion: two cycles for a register, a free SRAM slot for the window
  always_ff @(posedge clk) begin
    if (rst) begin
      register_pending <= 1'b0;
      access_done <= 1'b0;
      window_req <= 1'b0;
    end else begin
      register_pending <= access_start && !is_window;
      access_done <= register_pending || window_ack;
      if (access_start && is_window) begin
        window_req <= 1'b1;
      end else if (window_ack) begin
        window_req <= 1'b0;
      end
    end
  end

  // Read data is held inverted, because top_ahb copies it twice more on its
  // way to the port, and the kit's flop has only an inverted output.
  always_ff @(posedge clk) begin
    if (window_ack) begin
      access_rdata_n <= ~window_data;
    end else if (register_pending) begin
      access_rdata_n <= ~(({32{read_param}} & param_read_data) | ({32{!read_param}} & register_value));
    end
  end

  assign access_rdata = ~access_rdata_n;

endmodule
