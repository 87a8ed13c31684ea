// AHB-Lite slave and the fabric side of the register crossing.
module iq_top_ahb
  import iq_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset_seen,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        test_enable,

  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,      // core domain
  input  logic [31:0] acknowledge_rdata // held by the core while acknowledge is high
);

  typedef enum logic [1:0] {
    READY,
    ERROR_FIRST,
    CORE_DATA,
    CORE_WAIT
  } state_t;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  // ADDRESS PHASE DECODE
  logic       accept;
  logic       bad_transfer;
  logic       core_register;
  logic [9:0] word_index;

  assign word_index = ahb_haddr[11:2];
  assign bad_transfer = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
  assign core_register = (word_index[9:4] == '0) && (word_index[3:1] != 3'd0);

  logic [31:0] fabric_rdata;

  always_comb begin
    case (word_index)
      10'd0:   fabric_rdata = ID_VALUE;
      10'd1:   fabric_rdata = {31'd0, core_reset_seen};
      default: fabric_rdata = '0;
    endcase
  end

  // HANDSHAKE
  // Each side clears its handshake on either reset. After a clear, a request
  // waits seven cycles so that an acknowledge the core side was still raising
  // for the cleared request has come and gone.
  logic       handshake_clear;
  logic       acknowledge_seen;
  logic [2:0] settle;
  logic       can_start;

  assign handshake_clear = reset || core_reset_seen;

  iq_sync u_sync_acknowledge (
    .clk(clk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      settle <= 3'd7;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign can_start = (settle == 3'd0) && !acknowledge_seen;

  // TRANSFER STATE
  state_t state;
  logic   capture_address;
  logic   capture_wdata;
  logic   capture_rdata;
  logic   start_request;
  logic   end_request;

  assign accept = ahb_hsel
               && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ)
               && ahb_hready
               && ahb_hreadyout;
  assign capture_address = (state == READY) && accept && core_register && !bad_transfer;
  assign capture_wdata = (state == CORE_DATA);
  assign start_request = (state == CORE_WAIT) && !request && can_start && !core_reset_seen;
  assign end_request = (state == CORE_WAIT) && request && acknowledge_seen && !core_reset_seen;
  assign capture_rdata = reset || end_request || ((state == READY) && accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        READY: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            if (bad_transfer || (core_register && core_reset_seen)) begin
              state <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (core_register) begin
              state <= CORE_DATA;
              ahb_hreadyout <= 1'b0;
            end
          end
        end
        ERROR_FIRST: begin
          state <= READY;
          ahb_hreadyout <= 1'b1;
        end
        CORE_DATA: begin
          if (core_reset_seen) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else begin
            state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (core_reset_seen) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (end_request) begin
            state <= READY;
            ahb_hreadyout <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end else if (end_request) begin
      request <= 1'b0;
    end
  end

  // HELD ADDRESS AND DATA
  logic address_clk;
  logic wdata_clk;
  logic rdata_clk;

  iq_clock_gate u_gate_address (
    .clk(clk),
    .enable(capture_address),
    .test_enable(test_enable),
    .gated_clk(address_clk)
  );

  iq_clock_gate u_gate_wdata (
    .clk(clk),
    .enable(capture_wdata),
    .test_enable(test_enable),
    .gated_clk(wdata_clk)
  );

  iq_clock_gate u_gate_rdata (
    .clk(clk),
    .enable(capture_rdata),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge address_clk) begin
    request_write <= ahb_hwrite;
    request_index <= word_index[3:0];
  end

  always_ff @(posedge wdata_clk) begin
    request_wdata <= ahb_hwdata;
  end

  always_ff @(posedge rdata_clk) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end else if (end_request) begin
      ahb_hrdata <= acknowledge_rdata;
    end else begin
      ahb_hrdata <= fabric_rdata;
    end
  end

endmodule
