// Elastic buffer from the recovered clock to the core clock. Entries are
// written into a clock-gated flop array behind a Gray write pointer and read
// behind its synchronized copy. After a reset of either side or an overflow,
// the writer stops and requests a flush, and the reader steps its own pointer
// up to the writer's, one Gray step a cycle, acknowledges and stays empty
// until the handshake is back at idle. The pointers are cleared only while
// both sides are in reset, so a reset of one side never moves them by more
// than one bit.

module lane_elastic
  import ral_pkg::*;
(
  // write side
  input  logic                    write_clk,
  input  logic                    write_rst,
  input  logic                    write_valid,
  input  logic [64:0]             write_entry,

  // read side
  input  logic                    read_clk,
  input  logic                    read_rst,
  input  logic                    read_pop,
  output logic                    read_valid,
  output logic [64:0]             read_entry,
  output logic [ELASTIC_PTR_W:0]  read_level,
  output logic                    read_flush,
  output logic                    overflow,

  input  logic                    scan_en
);

  localparam int DEPTH = ELASTIC_DEPTH;
  localparam int PTR_W = ELASTIC_PTR_W;

  function automatic logic [PTR_W:0] to_gray(input logic [PTR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W:0] from_gray(input logic [PTR_W:0] value);
    logic [PTR_W:0] result;
    result[PTR_W] = value[PTR_W];
    for (int i = PTR_W - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // crossings
  logic [PTR_W:0] write_gray;
  logic [PTR_W:0] read_gray;
  logic [PTR_W:0] write_gray_synced;
  logic [PTR_W:0] read_gray_synced;
  logic           write_in_reset;
  logic           write_request;
  logic           write_overflow;
  logic           read_in_reset;
  logic           read_flush_request;
  logic           read_ack;
  logic [2:0]     write_status_synced;
  logic [2:0]     read_status_synced;

  ral_sync #(.WIDTH(PTR_W + 1)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  ral_sync #(.WIDTH(3)) u_write_status_sync (
    .clk (read_clk),
    .d   ({write_overflow, write_request, write_in_reset}),
    .q   (write_status_synced)
  );

  ral_sync #(.WIDTH(PTR_W + 1)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  ral_sync #(.WIDTH(3)) u_read_status_sync (
    .clk (write_clk),
    .d   ({read_ack, read_flush_request, read_in_reset}),
    .q   (read_status_synced)
  );

  // write side
  typedef enum logic [1:0] {
    WRITE_START,
    WRITE_REQUEST,
    WRITE_RELEASE,
    WRITE_RUN
  } write_state_t;

  write_state_t   write_state;
  logic [PTR_W:0] write_binary;
  logic [PTR_W:0] read_binary_at_write;
  logic           full;
  logic           write_enable;
  logic           flush_start;
  logic           read_in_reset_at_write;
  logic           flush_request_at_write;
  logic           ack_at_write;

  assign read_in_reset_at_write = read_status_synced[0];
  assign flush_request_at_write = read_status_synced[1];
  assign ack_at_write = read_status_synced[2];

  assign read_binary_at_write = from_gray(read_gray_synced);
  assign full = (write_binary ^ read_binary_at_write) == (PTR_W + 1)'(DEPTH);
  assign flush_start = write_state == WRITE_RUN && (flush_request_at_write || (write_valid && full));
  assign write_enable = write_state == WRITE_RUN && write_valid && !full && !flush_request_at_write;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_state <= WRITE_START;
      write_request <= 1'b0;
      write_overflow <= 1'b0;
    end else begin
      case (write_state)
        WRITE_START: begin
          write_state <= WRITE_REQUEST;
          write_request <= 1'b1;
        end
        WRITE_REQUEST: begin
          if (ack_at_write) begin
            write_state <= WRITE_RELEASE;
            write_request <= 1'b0;
          end
        end
        WRITE_RELEASE: begin
          if (!ack_at_write) begin
            write_state <= WRITE_RUN;
            write_overflow <= 1'b0;
          end
        end
        default: begin
          if (flush_start) begin
            write_state <= WRITE_REQUEST;
            write_request <= 1'b1;
            write_overflow <= write_valid && full;
          end
        end
      endcase
    end
  end

  always_ff @(posedge write_clk) begin
    write_in_reset <= write_rst;
    if (write_rst && read_in_reset_at_write) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 1'b1;
      write_gray <= to_gray(write_binary + 1'b1);
    end
  end

  // storage, one clock gate a row
  logic [64:0] rows [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        row_clk;
    logic [64:0] row_entry;

    ral_clock_gate u_row_gate (
      .clk       (write_clk),
      .enable    (write_enable && write_binary[PTR_W-1:0] == PTR_W'(row)),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_entry <= write_entry;
    end

    assign rows[row] = row_entry;
  end

  // read side
  logic [PTR_W:0] read_binary;
  logic [PTR_W:0] write_binary_at_read;
  logic           write_in_reset_at_read;
  logic           request_at_read;
  logic           overflow_at_read;
  logic           overflow_seen;
  logic           caught_up;
  logic           step;

  assign write_in_reset_at_read = write_status_synced[0];
  assign request_at_read = write_status_synced[1];
  assign overflow_at_read = write_status_synced[2];

  // One extra register after the synchronizer eases the pointer compare.
  always_ff @(posedge read_clk) begin
    write_binary_at_read <= from_gray(write_gray_synced);
  end

  assign read_flush = read_flush_request || read_ack || request_at_read || write_in_reset_at_read;
  assign read_valid = !read_flush && write_binary_at_read != read_binary;
  assign read_entry = rows[read_binary[PTR_W-1:0]];
  assign read_level = write_binary_at_read - read_binary;
  assign caught_up = write_binary_at_read == read_binary;
  assign step = (read_pop && read_valid) || (!read_rst && request_at_read && !read_ack && !caught_up);

  always_ff @(posedge read_clk) begin
    read_in_reset <= read_rst;
    if (read_rst) begin
      read_ack <= 1'b0;
      read_flush_request <= 1'b1;
    end else if (request_at_read && !read_ack && caught_up) begin
      read_ack <= 1'b1;
      read_flush_request <= 1'b0;
    end else if (read_ack && !request_at_read) begin
      read_ack <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst && write_in_reset_at_read) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (step) begin
      read_binary <= read_binary + 1'b1;
      read_gray <= to_gray(read_binary + 1'b1);
    end
  end

  // one pulse per overflow
  always_ff @(posedge read_clk) begin
    overflow_seen <= overflow_at_read;
    if (read_rst) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_at_read && !overflow_seen;
    end
  end

endmodule
