// Tag compares of one waiting source against the registered remote picks and completions.
module iq_slice_match
  import iq_pkg::*;
(
  input  logic                          waiting,
  input  logic [TAG_W-1:0]              tag,
  input  logic [REMOTES-1:0]            remote_valid,
  input  logic [REMOTES-1:0][TAG_W-1:0] remote_tag,
  input  logic [SLICES-1:0]             done_valid,
  input  logic [SLICES-1:0][TAG_W-1:0]  done_tag,
  output logic [REMOTES-1:0]            remote_match,
  output logic                          done_match
);

  logic [SLICES-1:0] done_equal;

  always_comb begin
    for (int k = 0; k < REMOTES; k++) begin
      remote_match[k] = waiting & remote_valid[k] & (tag == remote_tag[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      done_equal[k] = done_valid[k] & (tag == done_tag[k]);
    end
  end

  assign done_match = waiting & |done_equal;

endmodule
