// AHB-Lite subordinate. The hclk side decodes each transfer, answers errors
// itself and passes register accesses to the core domain over a four-phase
// request and acknowledge handshake. A core reset seen through our own reset
// synchronizer ends any access with ERROR and drops the request before the
// core leaves reset, so no access is replayed or made up after a reset.

module top_ahb
  import ral_pkg::*;
(
  // hclk side
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hrst,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hsel,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        access_start,
  output logic        access_write,
  output logic [12:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_WAIT_IDLE,
    BUS_WAIT_ACK,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  bus_state_t  bus_state;
  core_state_t core_state;

  logic        core_in_reset;
  logic        request;
  logic        acknowledge;
  logic        request_core;
  logic        acknowledge_bus;
  logic        transfer;
  logic        mapped;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        bus_write;
  logic [12:0] bus_address;
  logic [31:0] bus_wdata;
  logic [31:0] core_rdata;
  logic [31:0] hrdata_n;
  logic        aborted;

  // core reset as seen from hclk
  ral_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_in_reset)
  );

  ral_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_bus)
  );

  ral_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // address decode
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1] && hreadyout_q;
  assign mapped = decode(ahb_haddr[12:0], ahb_hwrite) && (ahb_hsize == 3'd2);

  function automatic logic decode(input logic [12:0] offset, input logic write);
    logic [9:0] index;
    index = 10'((offset - 13'h800) >> 2);
    decode = 1'b0;
    if (offset[1:0] == 2'b00) begin
      if (offset < 13'h030) begin
        decode = 1'b1;
      end else if (offset >= 13'h100 && offset < 13'h180) begin
        decode = (offset[3:2] != 2'b11);
      end else if (offset >= 13'h800 && offset < 13'h1800) begin
        decode = !write && (32'(index[5:0]) < N);
      end
    end
  endfunction

  // hclk side
  always_ff @(posedge hclk) begin
    if (hrst) begin
      bus_state <= BUS_IDLE;
      request <= 1'b0;
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
      hrdata_n <= '1;
    end else begin
      case (bus_state)
        BUS_DATA: begin
          bus_wdata <= ahb_hwdata;
          if (core_in_reset) begin
            bus_state <= BUS_ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!acknowledge_bus) begin
            bus_state <= BUS_WAIT_ACK;
            request <= 1'b1;
          end else begin
            bus_state <= BUS_WAIT_IDLE;
          end
        end
        BUS_WAIT_IDLE: begin
          if (core_in_reset) begin
            bus_state <= BUS_ERROR_FIRST;
            hresp_q <= 1'b1;
          end else if (!acknowledge_bus) begin
            bus_state <= BUS_WAIT_ACK;
            request <= 1'b1;
          end
        end
        BUS_WAIT_ACK: begin
          if (core_in_reset) begin
            bus_state <= BUS_ERROR_FIRST;
            request <= 1'b0;
            hresp_q <= 1'b1;
          end else if (acknowledge_bus) begin
            bus_state <= BUS_IDLE;
            request <= 1'b0;
            hreadyout_q <= 1'b1;
            hrdata_n <= ~core_rdata;
          end
        end
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end
        default: begin
          hresp_q <= 1'b0;
          hreadyout_q <= 1'b1;
          if (transfer) begin
            bus_write <= ahb_hwrite;
            bus_address <= ahb_haddr[12:0];
            hreadyout_q <= 1'b0;
            if (!mapped || core_in_reset) begin
              bus_state <= BUS_ERROR_FIRST;
              hresp_q <= 1'b1;
            end else begin
              bus_state <= BUS_DATA;
            end
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // The port shows ready and OKAY while hrst_n is low, and wait states from
  // its release until the synchronized reset ends. A transfer that a master
  // starts in the first cycle after reset is then held, not lost.
  // read data is held inverted, as it is in top_regs
  assign ahb_hrdata = ~hrdata_n;
  assign ahb_hreadyout = hreadyout_q | !hrst_n;
  assign ahb_hresp = hresp_q & hrst_n;

  // core side: address and data are stable while the request is high
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      access_start <= 1'b0;
      aborted <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          aborted <= 1'b0;
          if (request_core) begin
            core_state <= CORE_BUSY;
            access_start <= 1'b1;
            access_write <= bus_write;
            access_address <= bus_address;
            access_wdata <= bus_wdata;
          end
        end
        CORE_BUSY: begin
          if (!request_core) begin
            aborted <= 1'b1;
          end
          if (access_done) begin
            if (aborted || !request_core) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACK;
              acknowledge <= 1'b1;
              core_rdata <= access_rdata;
            end
          end
        end
        default: begin
          if (!request_core) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
