// Spine relay of pick broadcasts and completions between the slices.
module iq_top_relay
  import iq_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic [SLICES-1:0]                   bc_out_valid,
  input  logic [SLICES*TAG_W-1:0]             bc_out_tag,
  input  logic [SLICES*LAT_W-1:0]             bc_out_lat,
  input  logic [SLICES*SLOTS-1:0]             bc_out_vec,
  input  logic [SLICES-1:0]                   done_out_valid,
  input  logic [SLICES-1:0]                   done_out_dst_valid,
  input  logic [SLICES*TAG_W-1:0]             done_out_tag,

  input  logic [SLOTS-1:0]                    ver_hit,       // verdict applied at this edge
  input  logic [SLOTS-1:0]                    ver_miss,

  output logic [SLICES*REMOTES-1:0]           bc_in_valid,
  output logic [SLICES*REMOTES*TAG_W-1:0]     bc_in_tag,
  output logic [SLICES*REMOTES*LAT_W-1:0]     bc_in_lat,
  output logic [SLICES*REMOTES*SLOTS-1:0]     bc_in_vec,
  output logic [SLICES-1:0]                   done_valid,      // every completion
  output logic [SLICES-1:0]                   done_wake,       // completions with a destination
  output logic [SLICES*TAG_W-1:0]             done_tag
);

  // BROADCAST REGISTERS
  // A pick whose vector meets a missed slot is dropped and hit slots are
  // cleared, because the verdict acts on every copy of a vector at one edge.
  logic [SLICES-1:0] relay_valid;
  logic [TAG_W-1:0]  relay_tag [SLICES];
  logic [LAT_W-1:0]  relay_lat [SLICES];
  logic [SLOTS-1:0]  relay_vec [SLICES];
  logic [SLOTS-1:0]  pick_vec  [SLICES];
  logic [SLICES-1:0] cancelled;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      pick_vec[s] = bc_out_vec[s*SLOTS +: SLOTS];
      cancelled[s] = |(pick_vec[s] & ver_miss);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= bc_out_valid & ~cancelled;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      relay_tag[s] <= bc_out_tag[s*TAG_W +: TAG_W];
      relay_lat[s] <= bc_out_lat[s*LAT_W +: LAT_W];
      relay_vec[s] <= pick_vec[s] & ~ver_hit;
    end
  end

  // COMPLETION REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= '0;
      done_wake <= '0;
    end else begin
      done_valid <= done_out_valid;
      done_wake <= done_out_valid & done_out_dst_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= done_out_tag;
  end

  // FAN-OUT
  // Slice s hears the other seven in increasing slice order.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < REMOTES; r++) begin
        logic [2:0] source;
        source = (r < s) ? 3'(r) : 3'(r + 1);
        bc_in_valid[s*REMOTES + r] = relay_valid[source];
        bc_in_tag[(s*REMOTES + r)*TAG_W +: TAG_W] = relay_tag[source];
        bc_in_lat[(s*REMOTES + r)*LAT_W +: LAT_W] = relay_lat[source];
        bc_in_vec[(s*REMOTES + r)*SLOTS +: SLOTS] = relay_vec[source];
      end
    end
  end

endmodule
