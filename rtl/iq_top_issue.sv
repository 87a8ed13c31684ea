// South-edge issue registers, one port per slice.
module iq_top_issue
  import iq_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

  input  logic [SLICES-1:0]              slice_iss_valid,
  input  logic [SLICES*CLASS_W-1:0]      slice_iss_class,
  input  logic [SLICES-1:0]              slice_iss_dst_valid,
  input  logic [SLICES*TAG_W-1:0]        slice_iss_dst,
  input  logic [SLICES*TAG_W-1:0]        slice_iss_src0,
  input  logic [SLICES*TAG_W-1:0]        slice_iss_src1,
  input  logic [SLICES*PAYLOAD_W-1:0]    slice_iss_payload,
  input  logic [SLICES*SLOTS-1:0]        slice_iss_vec,
  input  logic [2*SLOT_W-1:0]            slice_iss_slot,   // load slices 4 and 5

  output logic [SLICES-1:0]              iss_valid,
  output logic [SLICES*CLASS_W-1:0]      iss_class,
  output logic [SLICES-1:0]              iss_dst_valid,
  output logic [SLICES*TAG_W-1:0]        iss_dst,
  output logic [SLICES*TAG_W-1:0]        iss_src0,
  output logic [SLICES*TAG_W-1:0]        iss_src1,
  output logic [SLICES*PAYLOAD_W-1:0]    iss_payload,
  output logic [SLICES*SLOTS-1:0]        iss_vec,
  output logic [2*SLOT_W-1:0]            iss_slot
);

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_valid <= '0;
      iss_dst_valid <= '0;
    end else begin
      iss_valid <= slice_iss_valid;
      iss_dst_valid <= slice_iss_dst_valid;
    end
  end

  always_ff @(posedge clk) begin
    iss_class <= slice_iss_class;
    iss_dst <= slice_iss_dst;
    iss_src0 <= slice_iss_src0;
    iss_src1 <= slice_iss_src1;
    iss_payload <= slice_iss_payload;
    iss_vec <= slice_iss_vec;
    iss_slot <= slice_iss_slot;
  end

endmodule
