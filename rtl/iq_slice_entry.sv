// One scheduler entry: its fields, two sources, request, pick, replay and completion state.
module iq_slice_entry
  import
    iq_pkg::TAG_W,
    iq_pkg::LAT_W,
    iq_pkg::CLASS_W,
    iq_pkg::PAYLOAD_W,
    iq_pkg::MISSID_W,
    iq_pkg::LANES,
    iq_pkg::SLICES,
    iq_pkg::REMOTES,
    iq_pkg::PORT_SLOTS,
    iq_pkg::SLOTS,
    iq_pkg::SLOT_W,
    iq_pkg::OP_LOAD,
    iq_pkg::REPLAY_LAT;
#(
  parameter int ENTRIES = iq_pkg::ENTRIES,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // ALLOCATION
  input  logic                                write,
  input  logic [LANES-1:0]                    lane_select,
  input  logic [LANES-1:0][CLASS_W-1:0]       dsp_class,
  input  logic [LANES-1:0]                    dsp_dst_valid,
  input  logic [LANES-1:0][TAG_W-1:0]         dsp_dst,
  input  logic [LANES-1:0][LAT_W-1:0]         dsp_lat,
  input  logic [LANES-1:0][TAG_W-1:0]         dsp_src0,
  input  logic [LANES-1:0][TAG_W-1:0]         dsp_src1,
  input  logic [LANES-1:0][PAYLOAD_W-1:0]     dsp_payload,
  input  logic [LANES-1:0][1:0]               lane_producer_valid,
  input  logic [LANES-1:0][1:0][INDEX_W-1:0]  lane_producer,
  input  logic [LANES-1:0][1:0]               lane_local_match,
  input  logic [LANES-1:0][1:0][REMOTES-1:0]  lane_remote_match,
  input  logic [LANES-1:0][1:0]               lane_done_match,
  input  logic [LANES-1:0]                    lane_request,

  // PICKS AND COMPLETIONS
  input  logic [ENTRIES-1:0]                  grant_vector,
  input  logic [ENTRIES-1:0]                  older,
  input  logic [LAT_W-1:0]                    pick_countdown,
  input  logic                                pick_valid,
  input  logic                                pick_ready,
  input  logic [SLOTS-1:0]                    pick_vector,
  input  logic [REMOTES-1:0]                  remote_valid,
  input  logic [REMOTES-1:0][TAG_W-1:0]       remote_tag,
  input  logic [REMOTES-1:0][LAT_W-1:0]       remote_countdown,
  input  logic [REMOTES-1:0]                  remote_ready,
  input  logic [REMOTES-1:0][SLOTS-1:0]       remote_vector,
  input  logic [SLICES-1:0]                   done_valid,
  input  logic [SLICES-1:0][TAG_W-1:0]        done_tag,

  // VERDICTS AND FILLS
  input  logic [SLOTS-1:0]                    ver_hit,
  input  logic [SLOTS-1:0]                    ver_miss,
  input  logic [PORT_SLOTS-1:0]               port_hit,
  input  logic [PORT_SLOTS-1:0]               port_miss,
  input  logic [MISSID_W-1:0]                 port_miss_id,
  input  logic                                port_filled,
  input  logic                                fill_valid,
  input  logic [MISSID_W-1:0]                 fill_id,

  // SELECT
  input  logic                                grant,
  input  logic                                complete_grant,
  input  logic [SLOT_W-1:0]                   slot_index,
  input  logic                                slot_available_next,

  // STATE
  output logic                                valid,
  output logic                                request,
  output logic                                complete_request,
  output logic                                poisoned,
  output logic                                is_load,
  output logic [CLASS_W-1:0]                  op_class,
  output logic                                dst_valid,
  output logic [TAG_W-1:0]                    dst,
  output logic [TAG_W-1:0]                    src0,
  output logic [TAG_W-1:0]                    src1,
  output logic [PAYLOAD_W-1:0]                payload,
  output logic [SLOTS-1:0]                    vector,
  output logic [LAT_W-1:0]                    broadcast_lat,
  output logic [LAT_W-1:0]                    broadcast_countdown,
  output logic                                broadcast_ready
);

  logic                  gated_clk;
  logic [CLASS_W-1:0]    lane_class;
  logic                  lane_dst_valid;
  logic [TAG_W-1:0]      lane_dst;
  logic [LAT_W-1:0]      lane_lat;
  logic [TAG_W-1:0]      lane_src0;
  logic [TAG_W-1:0]      lane_src1;
  logic [PAYLOAD_W-1:0]  lane_payload;
  logic [1:0]            lane_has_producer;
  logic [1:0][INDEX_W-1:0] lane_producer_index;
  logic [1:0]            lane_local;
  logic [1:0][REMOTES-1:0] lane_remote;
  logic [1:0]            lane_done;

  logic [LAT_W-1:0]      lat;
  logic [1:0][TAG_W-1:0] source_tag;
  logic [1:0]            has_producer;
  logic [1:0][INDEX_W-1:0] producer;
  logic [1:0][ENTRIES-1:0] producer_select;
  logic [1:0]            woken;
  logic [1:0]            poison;
  logic [1:0][SLOTS-1:0] source_vector;
  logic [1:0]            source_cancel;
  logic [1:0]            source_ready_next;
  logic [1:0]            entry_local;
  logic [1:0][REMOTES-1:0] entry_remote;
  logic [1:0]            entry_done;
  logic [1:0]            held_local;
  logic [1:0][REMOTES-1:0] held_remote;
  logic [1:0]            held_done;

  logic                  picked;
  logic                  missed;
  logic [MISSID_W-1:0]   miss_id;
  logic                  replayed;
  logic                  owns_slot;
  logic [SLOT_W-1:0]     slot;
  logic [LAT_W-1:0]      counter;

  logic                  cancel;
  logic                  slot_hit;
  logic                  slot_miss;
  logic                  miss_event;
  logic                  fill_match;
  logic                  rearm;
  logic                  valid_next;
  logic                  picked_next;
  logic                  missed_next;
  logic                  held_request;
  logic [LAT_W-1:0]      table_countdown;

  // LANE WRITE PORT
  always_comb begin
    lane_class = '0;
    lane_dst_valid = 1'b0;
    lane_dst = '0;
    lane_lat = '0;
    lane_src0 = '0;
    lane_src1 = '0;
    lane_payload = '0;
    lane_has_producer = '0;
    lane_producer_index = '0;
    lane_local = '0;
    lane_remote = '0;
    lane_done = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_class = lane_class | ({CLASS_W{lane_select[i]}} & dsp_class[i]);
      lane_dst_valid = lane_dst_valid | (lane_select[i] & dsp_dst_valid[i]);
      lane_dst = lane_dst | ({TAG_W{lane_select[i]}} & dsp_dst[i]);
      lane_lat = lane_lat | ({LAT_W{lane_select[i]}} & dsp_lat[i]);
      lane_src0 = lane_src0 | ({TAG_W{lane_select[i]}} & dsp_src0[i]);
      lane_src1 = lane_src1 | ({TAG_W{lane_select[i]}} & dsp_src1[i]);
      lane_payload = lane_payload | ({PAYLOAD_W{lane_select[i]}} & dsp_payload[i]);
      lane_has_producer = lane_has_producer | ({2{lane_select[i]}} & lane_producer_valid[i]);
      lane_producer_index = lane_producer_index | ({2 * INDEX_W{lane_select[i]}} & lane_producer[i]);
      lane_local = lane_local | ({2{lane_select[i]}} & lane_local_match[i]);
      lane_remote = lane_remote | ({2 * REMOTES{lane_select[i]}} & lane_remote_match[i]);
      lane_done = lane_done | ({2{lane_select[i]}} & lane_done_match[i]);
    end
  end

  // FIELDS WRITTEN AT ALLOCATION
  // The gate is open while the entry is free rather than only in the write
  // cycle, because the write comes from the lane count too late for the gate's
  // enable. A free entry's fields are never read.
  iq_clock_gate u_gate (
    .clk         (clk),
    .enable      (~valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    op_class <= lane_class;
    dst_valid <= lane_dst_valid;
    dst <= lane_dst;
    lat <= lane_lat;
    source_tag[0] <= lane_src0;
    source_tag[1] <= lane_src1;
    payload <= lane_payload;
    has_producer <= lane_has_producer;
    producer <= lane_producer_index;
  end

  assign src0 = source_tag[0];
  assign src1 = source_tag[1];
  assign is_load = (op_class == OP_LOAD);

  // SOURCES
  for (genvar s = 0; s < 2; s++) begin : g_source
    // The producer's index counts only while its entry is older than this one.
    // Once the producer completes and its entry is written again, the new
    // occupant is younger, so a stale index never wakes the source.
    for (genvar j = 0; j < ENTRIES; j++) begin : g_producer
      assign producer_select[s][j] = has_producer[s] & (producer[s] == INDEX_W'(j)) & older[j];
    end

    assign entry_local[s] = ~woken[s] & |(grant_vector & producer_select[s]);

    iq_slice_match u_match (
      .waiting      (~woken[s]),
      .tag          (source_tag[s]),
      .remote_valid (remote_valid),
      .remote_tag   (remote_tag),
      .done_valid   (done_valid),
      .done_tag     (done_tag),
      .remote_match (entry_remote[s]),
      .done_match   (entry_done[s])
    );

    // A lane being written brings the compares it made on its way in.
    assign held_local[s] = entry_local[s] & valid;
    assign held_remote[s] = entry_remote[s] & {REMOTES{valid}};
    assign held_done[s] = entry_done[s] & valid;

    iq_slice_source u_source (
      .clk              (clk),
      .rst_n            (rst_n),
      .valid            (valid),
      .held_local       (held_local[s]),
      .held_remote      (held_remote[s]),
      .held_done        (held_done[s]),
      .lane_local       (lane_local[s]),
      .lane_remote      (lane_remote[s]),
      .lane_done        (lane_done[s]),
      .pick_countdown   (pick_countdown),
      .pick_valid       (pick_valid),
      .pick_ready       (pick_ready),
      .pick_vector      (pick_vector),
      .remote_countdown (remote_countdown),
      .remote_ready     (remote_ready),
      .remote_vector    (remote_vector),
      .ver_hit          (ver_hit),
      .ver_miss         (ver_miss),
      .woken            (woken[s]),
      .poison           (poison[s]),
      .vector           (source_vector[s]),
      .cancel           (source_cancel[s]),
      .ready_next       (source_ready_next[s])
    );
  end

  assign vector = source_vector[0] | source_vector[1];
  assign poisoned = valid & |poison;

  // BROADCAST LATENCY
  // A replayed load announces at least the replay latency, so its dependents
  // are picked only after the verdict of this pick.
  always_comb begin
    if (is_load && replayed && lat < REPLAY_LAT) begin
      broadcast_lat = REPLAY_LAT;
    end else begin
      broadcast_lat = lat;
    end
  end

  assign broadcast_countdown = (broadcast_lat == '0) ? '0 : broadcast_lat - 1'b1;
  assign broadcast_ready = (broadcast_lat[LAT_W-1:1] == '0);

  // VERDICTS ON THE OWN SLOT
  always_comb begin
    slot_hit = 1'b0;
    slot_miss = 1'b0;
    for (int k = 0; k < PORT_SLOTS; k++) begin
      if (slot == SLOT_W'(k)) begin
        slot_hit = owns_slot & port_hit[k];
        slot_miss = owns_slot & port_miss[k];
      end
    end
  end

  assign cancel = |source_cancel;
  assign miss_event = slot_miss & ~cancel;
  assign fill_match = missed & fill_valid & (miss_id == fill_id);
  assign rearm = (miss_event & port_filled) | fill_match;

  // NEXT STATE
  // Picked, missed and slot ownership are clear in every free entry, since an
  // entry is freed only by its completion, so allocation need not clear them.
  assign valid_next = write | (valid & ~complete_grant);
  assign picked_next = (picked | grant) & ~cancel & ~miss_event & ~complete_grant;
  assign missed_next = (missed & ~fill_match) | (miss_event & ~port_filled);
  assign held_request = valid & ~complete_grant & ~picked_next & ~missed_next & &source_ready_next & (~is_load | slot_available_next);
  assign table_countdown = (lat == '0) ? '0 : lat - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      picked <= 1'b0;
      missed <= 1'b0;
      replayed <= 1'b0;
      owns_slot <= 1'b0;
      request <= 1'b0;
    end else begin
      valid <= valid_next;
      picked <= picked_next;
      missed <= missed_next;
      replayed <= valid & (replayed | rearm);
      if (grant) begin
        owns_slot <= is_load & ~cancel;
      end else begin
        owns_slot <= owns_slot & ~slot_hit & ~slot_miss & ~cancel;
      end
      request <= held_request | |(lane_select & lane_request);
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      slot <= slot_index;
      counter <= table_countdown;
    end else if (counter != '0) begin
      counter <= counter - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_event) begin
      miss_id <= port_miss_id;
    end
  end

  // COMPLETION
  assign complete_request = valid & picked & ~owns_slot & (counter == '0) & ~|vector;

endmodule
