// Core side of the register crossing, the latency table and the event counters.
module iq_top_regs
  import iq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    fabric_reset_seen,
  input  logic                    crossing_hold,    // the fabric side has not yet seen a core reset end
  input  logic                    test_enable,

  input  logic                    request,          // fabric domain
  input  logic                    request_write,    // held by the fabric while request is high
  input  logic [3:0]              request_index,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             acknowledge_rdata,

  output logic [8*LAT_W-1:0]      latency_table,

  input  logic [SLICES-1:0]       pick_valid,
  input  logic [SLICES-1:0]       done_valid,
  input  logic [1:0]              miss_event,
  input  logic                    fill_event,
  input  logic [SLICES*6-1:0]     occ_used,
  input  logic [SLICES*6-1:0]     occ_poison
);

  // HANDSHAKE
  // After a core reset the handshake stays cleared until the fabric side has
  // seen the reset come and go, and a request is then taken only after the
  // core side has seen request low once.
  logic handshake_clear;
  logic request_seen;
  logic armed;
  logic take;

  assign handshake_clear = reset || fabric_reset_seen || crossing_hold;

  iq_sync u_sync_request (
    .clk(clk),
    .data_in(request),
    .data_out(request_seen)
  );

  assign take = armed && request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed || !request_seen;
      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // REGISTER WRITES
  logic write_latency;
  logic clear_counters;

  assign write_latency = take && request_write && (request_index == 4'd2);
  assign clear_counters = take && request_write && (request_index == 4'd3) && request_wdata[0];

  logic latency_clk;

  iq_clock_gate u_gate_latency (
    .clk(clk),
    .enable(reset || write_latency),
    .test_enable(test_enable),
    .gated_clk(latency_clk)
  );

  always_ff @(posedge latency_clk) begin
    if (reset) begin
      latency_table <= LATENCY_RESET;
    end else begin
      latency_table <= request_wdata;
    end
  end

  // EVENT COUNTERS
  function automatic logic [3:0] ones(input logic [SLICES-1:0] bits);
    logic [3:0] total;
    total = '0;
    for (int s = 0; s < SLICES; s++) begin
      total = total + 4'(bits[s]);
    end
    return total;
  endfunction

  logic [3:0]  pick_step;
  logic [3:0]  done_step;
  logic [1:0]  miss_step;
  logic        fill_step;
  logic [31:0] pick_count;
  logic [31:0] miss_count;
  logic [31:0] fill_count;
  logic [31:0] done_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_step <= '0;
      done_step <= '0;
      miss_step <= '0;
      fill_step <= 1'b0;
    end else begin
      pick_step <= ones(pick_valid);
      done_step <= ones(done_valid);
      miss_step <= 2'(miss_event[0]) + 2'(miss_event[1]);
      fill_step <= fill_event;
    end
  end

  // The upper 24 bits are incremented in parallel with the low byte's sum
  // and selected by its carry, which keeps the 32-bit add short.
  function automatic logic [31:0] advance(input logic [31:0] count, input logic [3:0] step);
    logic [8:0]  low;
    logic [23:0] high_plus;
    low = {1'b0, count[7:0]} + 9'(step);
    high_plus = count[31:8] + 24'd1;
    return {low[8] ? high_plus : count[31:8], low[7:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset || clear_counters) begin
      pick_count <= '0;
      miss_count <= '0;
      fill_count <= '0;
      done_count <= '0;
    end else begin
      pick_count <= advance(pick_count, pick_step);
      miss_count <= advance(miss_count, 4'(miss_step));
      fill_count <= advance(fill_count, 4'(fill_step));
      done_count <= advance(done_count, done_step);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_index)
      4'd2: read_value = latency_table;
      4'd4: read_value = pick_count;
      4'd5: read_value = miss_count;
      4'd6: read_value = fill_count;
      4'd7: read_value = done_count;
      default: begin
        if (request_index[3]) begin
          read_value[5:0] = occ_used[request_index[2:0]*6 +: 6];
          read_value[13:8] = occ_poison[request_index[2:0]*6 +: 6];
        end
      end
    endcase
  end

  logic rdata_clk;

  iq_clock_gate u_gate_rdata (
    .clk(clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    acknowledge_rdata <= read_value;
  end

endmodule
