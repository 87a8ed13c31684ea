// Issue scheduler slice: entries, wakeup, oldest-first pick and load replay for one issue port.
module iq_slice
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
    iq_pkg::OP_LOAD;
#(
  parameter int ENTRIES = iq_pkg::ENTRIES,
  parameter int INDEX_W = $clog2(ENTRIES)
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // DISPATCH LANES
  input  logic [LANES-1:0]               dsp_valid,
  input  logic [LANES*CLASS_W-1:0]       dsp_class,
  input  logic [LANES-1:0]               dsp_dst_valid,
  input  logic [LANES*TAG_W-1:0]         dsp_dst,
  input  logic [LANES*LAT_W-1:0]         dsp_lat,
  input  logic [LANES*TAG_W-1:0]         dsp_src0,
  input  logic [LANES*TAG_W-1:0]         dsp_src1,
  input  logic [LANES-1:0]               dsp_src0_ready,
  input  logic [LANES-1:0]               dsp_src1_ready,
  input  logic [LANES*PAYLOAD_W-1:0]     dsp_payload,

  // PICK BROADCASTS
  output logic                           bc_out_valid,
  output logic [TAG_W-1:0]               bc_out_tag,
  output logic [LAT_W-1:0]               bc_out_lat,
  output logic [SLOTS-1:0]               bc_out_vec,
  input  logic [REMOTES-1:0]             bc_in_valid,
  input  logic [REMOTES*TAG_W-1:0]       bc_in_tag,
  input  logic [REMOTES*LAT_W-1:0]       bc_in_lat,
  input  logic [REMOTES*SLOTS-1:0]       bc_in_vec,

  // COMPLETIONS
  output logic                           done_out_valid,
  output logic                           done_out_dst_valid,
  output logic [TAG_W-1:0]               done_out_tag,
  input  logic [SLICES-1:0]              done_in_valid,
  input  logic [SLICES*TAG_W-1:0]        done_in_tag,

  // VERDICTS AND FILLS
  input  logic [SLOTS-1:0]               ver_hit,
  input  logic [SLOTS-1:0]               ver_miss,
  input  logic [2*MISSID_W-1:0]          ver_miss_id,
  input  logic [1:0]                     ver_filled,
  input  logic                           fill_valid,
  input  logic [MISSID_W-1:0]            fill_id,

  // ISSUE
  output logic                           iss_valid,
  output logic [CLASS_W-1:0]             iss_class,
  output logic                           iss_dst_valid,
  output logic [TAG_W-1:0]               iss_dst,
  output logic [TAG_W-1:0]               iss_src0,
  output logic [TAG_W-1:0]               iss_src1,
  output logic [PAYLOAD_W-1:0]           iss_payload,
  output logic [SLOTS-1:0]               iss_vec,
  output logic [SLOT_W-1:0]              iss_slot,

  // OCCUPANCY AND STRAPS
  output logic [5:0]                     occ_used,
  output logic [5:0]                     occ_poison,
  input  logic                           cfg_load_port,

  // SCAN
  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                     scan_in,         // chains are stitched at layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                     scan_out
);

  // LANES
  logic [LANES-1:0]                       lane_valid;
  logic [LANES-1:0][CLASS_W-1:0]          lane_class;
  logic [LANES-1:0]                       lane_dst_valid;
  logic [LANES-1:0][TAG_W-1:0]            lane_dst;
  logic [LANES-1:0][LAT_W-1:0]            lane_lat;
  logic [LANES-1:0][TAG_W-1:0]            lane_src0;
  logic [LANES-1:0][TAG_W-1:0]            lane_src1;
  logic [LANES-1:0]                       lane_src0_ready;
  logic [LANES-1:0]                       lane_src1_ready;
  logic [LANES-1:0][PAYLOAD_W-1:0]        lane_payload;
  logic [LANES-1:0][1:0][TAG_W-1:0]       lane_source;
  logic [LANES-1:0][1:0]                  lane_waiting;
  logic [LANES-1:0][1:0][ENTRIES-1:0]     lane_entry_producer;
  logic [LANES-1:0][1:0][LANES-1:0]       lane_group_producer;
  logic [LANES-1:0][INDEX_W-1:0]          lane_entry;
  logic [LANES-1:0][1:0]                  lane_producer_valid;
  logic [LANES-1:0][1:0][INDEX_W-1:0]     lane_producer;
  logic [LANES-1:0][1:0]                  lane_local_match;
  logic [LANES-1:0][1:0][REMOTES-1:0]     lane_remote_match;
  logic [LANES-1:0][1:0]                  lane_done_match;
  logic [LANES-1:0][1:0]                  lane_done_compare;
  logic [LANES-1:0][1:0]                  lane_ready;
  logic [LANES-1:0]                       lane_request;
  logic [ENTRIES-1:0][LANES-1:0]          lane_select;

  // REGISTERED BROADCASTS
  logic [REMOTES-1:0][TAG_W-1:0]          bc_in_tag_lanes;
  logic [REMOTES-1:0][LAT_W-1:0]          bc_in_lat_lanes;
  logic [REMOTES-1:0][SLOTS-1:0]          bc_in_vec_lanes;
  logic [REMOTES-1:0]                     bc_in_dropped;
  logic [REMOTES-1:0]                     remote_valid_q;
  logic [REMOTES-1:0][TAG_W-1:0]          remote_tag;
  logic [REMOTES-1:0][LAT_W-1:0]          remote_countdown;
  logic [REMOTES-1:0]                     remote_ready;
  logic [REMOTES-1:0][SLOTS-1:0]          remote_vector_q;
  logic [REMOTES-1:0]                     remote_dropped;
  logic [REMOTES-1:0]                     remote_valid;
  logic [REMOTES-1:0][SLOTS-1:0]          remote_vector;
  logic [SLICES-1:0]                      done_valid;
  logic [SLICES-1:0][TAG_W-1:0]           done_tag;

  // VERDICTS OF THIS PORT
  logic                                   load_port;
  logic [PORT_SLOTS-1:0]                  port_hit;
  logic [PORT_SLOTS-1:0]                  port_miss;
  logic [MISSID_W-1:0]                    port_miss_id;
  logic                                   port_filled;

  // ENTRIES
  logic [ENTRIES-1:0]                     entry_valid;
  logic [ENTRIES-1:0]                     entry_write;
  logic [ENTRIES-1:0]                     entry_request;
  logic [ENTRIES-1:0]                     entry_complete;
  logic [ENTRIES-1:0]                     entry_poisoned;
  logic [ENTRIES-1:0]                     entry_load;
  logic [ENTRIES-1:0][CLASS_W-1:0]        entry_class;
  logic [ENTRIES-1:0]                     entry_dst_valid;
  logic [ENTRIES-1:0][TAG_W-1:0]          entry_dst;
  logic [ENTRIES-1:0][TAG_W-1:0]          entry_src0;
  logic [ENTRIES-1:0][TAG_W-1:0]          entry_src1;
  logic [ENTRIES-1:0][PAYLOAD_W-1:0]      entry_payload;
  logic [ENTRIES-1:0][SLOTS-1:0]          entry_vector;
  logic [ENTRIES-1:0][LAT_W-1:0]          entry_broadcast_lat;
  logic [ENTRIES-1:0][LAT_W-1:0]          entry_broadcast_countdown;
  logic [ENTRIES-1:0]                     entry_broadcast_ready;
  logic [ENTRIES-1:0][ENTRIES-1:0]        older;
  logic [ENTRIES-1:0]                     grant;
  logic [ENTRIES-1:0]                     complete_grant;

  // WINNER
  logic                                   picked_any;
  logic                                   winner_load;
  logic [CLASS_W-1:0]                     winner_class;
  logic                                   winner_dst_valid;
  logic [TAG_W-1:0]                       winner_dst;
  logic [TAG_W-1:0]                       winner_src0;
  logic [TAG_W-1:0]                       winner_src1;
  logic [PAYLOAD_W-1:0]                   winner_payload;
  logic [SLOTS-1:0]                       winner_vector;
  logic [LAT_W-1:0]                       winner_lat;
  logic [LAT_W-1:0]                       winner_countdown;
  logic                                   winner_ready;
  logic                                   pick_valid;
  logic                                   pick_ready;
  logic [SLOTS-1:0]                       pick_vector;
  logic                                   complete_any;
  logic                                   complete_dst_valid;
  logic [TAG_W-1:0]                       complete_tag;

  // LOAD SLOTS
  logic [PORT_SLOTS-1:0]                  slot_free;
  logic [PORT_SLOTS-1:0]                  slot_first;
  logic [SLOT_W-1:0]                      slot_index;
  logic [SLOTS-1:0]                       slot_vector;
  logic [PORT_SLOTS-1:0]                  slot_free_next;
  logic                                   slot_free_one;
  logic                                   slot_free_two;
  logic                                   load_requested;
  logic                                   slot_available_next;

  // OCCUPANCY
  logic [5:0]                             used_count;
  logic [5:0]                             poison_count;

  // DISPATCH REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= dsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_class <= dsp_class;
    lane_dst_valid <= dsp_dst_valid;
    lane_dst <= dsp_dst;
    lane_lat <= dsp_lat;
    lane_src0 <= dsp_src0;
    lane_src1 <= dsp_src1;
    lane_src0_ready <= dsp_src0_ready;
    lane_src1_ready <= dsp_src1_ready;
    lane_payload <= dsp_payload;
  end

  // The strap is static. Its register keeps it off the verdict and slot paths.
  always_ff @(posedge clk) begin
    load_port <= cfg_load_port;
  end

  assign bc_in_tag_lanes = bc_in_tag;
  assign bc_in_lat_lanes = bc_in_lat;
  assign bc_in_vec_lanes = bc_in_vec;

  // REMOTE PICK REGISTERS
  // The countdown a remote pick loads, max(L-4, 0), is formed before the register.
  always_comb begin
    for (int k = 0; k < REMOTES; k++) begin
      bc_in_dropped[k] = |(bc_in_vec_lanes[k] & ver_miss);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remote_valid_q <= '0;
    end else begin
      remote_valid_q <= bc_in_valid & ~bc_in_dropped;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REMOTES; k++) begin
      remote_tag[k] <= bc_in_tag_lanes[k];
      remote_countdown[k] <= (bc_in_lat_lanes[k] > LAT_W'(4)) ? bc_in_lat_lanes[k] - LAT_W'(4) : '0;
      remote_ready[k] <= (bc_in_lat_lanes[k] <= LAT_W'(4));
      remote_vector_q[k] <= bc_in_vec_lanes[k] & ~ver_hit;
    end
  end

  always_comb begin
    for (int k = 0; k < REMOTES; k++) begin
      remote_dropped[k] = |(remote_vector_q[k] & ver_miss);
      remote_vector[k] = remote_vector_q[k] & ~ver_hit;
    end
  end

  assign remote_valid = remote_valid_q & ~remote_dropped;

  // COMPLETION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= done_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= done_in_tag;
  end

  // VERDICTS OF THIS PORT
  assign port_hit = load_port ? ver_hit[SLOTS-1:PORT_SLOTS] : ver_hit[PORT_SLOTS-1:0];
  assign port_miss = load_port ? ver_miss[SLOTS-1:PORT_SLOTS] : ver_miss[PORT_SLOTS-1:0];
  assign port_miss_id = load_port ? ver_miss_id[2*MISSID_W-1:MISSID_W] : ver_miss_id[MISSID_W-1:0];
  assign port_filled = (load_port ? ver_filled[1] : ver_filled[0]) | (fill_valid & (fill_id == port_miss_id));

  // ALLOCATION
  iq_slice_alloc #(
    .ENTRIES (ENTRIES)
  ) u_alloc (
    .valid       (entry_valid),
    .dsp_valid   (lane_valid),
    .lane_select (lane_select),
    .write       (entry_write)
  );

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_entry[i] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        lane_entry[i] = lane_entry[i] | ({INDEX_W{lane_select[e][i]}} & INDEX_W'(e));
      end
    end
  end

  // PRODUCERS OF THE LANES
  // A waiting source of a lane finds its producer among the valid entries or
  // the older lanes of its group that write a destination. Tags are unique
  // among producers in flight, so at most one matches, and the index it leaves
  // in the entry stays exact while both entries are valid.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_source[i][0] = lane_src0[i];
    assign lane_source[i][1] = lane_src1[i];
    assign lane_waiting[i][0] = ~lane_src0_ready[i];
    assign lane_waiting[i][1] = ~lane_src1_ready[i];

    for (genvar s = 0; s < 2; s++) begin : g_source
      always_comb begin
        for (int j = 0; j < ENTRIES; j++) begin
          lane_entry_producer[i][s][j] = lane_waiting[i][s] & entry_valid[j] & entry_dst_valid[j] & (lane_source[i][s] == entry_dst[j]);
        end
        for (int k = 0; k < LANES; k++) begin
          lane_group_producer[i][s][k] = (k < i) & lane_waiting[i][s] & lane_valid[k] & lane_dst_valid[k] & (lane_source[i][s] == lane_dst[k]);
        end
      end

      always_comb begin
        lane_producer[i][s] = '0;
        for (int j = 0; j < ENTRIES; j++) begin
          lane_producer[i][s] = lane_producer[i][s] | ({INDEX_W{lane_entry_producer[i][s][j]}} & INDEX_W'(j));
        end
        for (int k = 0; k < LANES; k++) begin
          lane_producer[i][s] = lane_producer[i][s] | ({INDEX_W{lane_group_producer[i][s][k]}} & lane_entry[k]);
        end
      end

      assign lane_producer_valid[i][s] = |lane_entry_producer[i][s] | |lane_group_producer[i][s];
      assign lane_local_match[i][s] = |(grant & lane_entry_producer[i][s]);
    end

    // LANE COMPARES
    iq_slice_match u_match0 (
      .waiting      (lane_waiting[i][0]),
      .tag          (lane_src0[i]),
      .remote_valid (remote_valid),
      .remote_tag   (remote_tag),
      .done_valid   (done_valid),
      .done_tag     (done_tag),
      .remote_match (lane_remote_match[i][0]),
      .done_match   (lane_done_compare[i][0])
    );

    iq_slice_match u_match1 (
      .waiting      (lane_waiting[i][1]),
      .tag          (lane_src1[i]),
      .remote_valid (remote_valid),
      .remote_tag   (remote_tag),
      .done_valid   (done_valid),
      .done_tag     (done_tag),
      .remote_match (lane_remote_match[i][1]),
      .done_match   (lane_done_compare[i][1])
    );

    // A source sent ready enters as if its producer had just completed.
    assign lane_done_match[i][0] = lane_done_compare[i][0] | lane_src0_ready[i];
    assign lane_done_match[i][1] = lane_done_compare[i][1] | lane_src1_ready[i];

    // Request of the new entry, formed here to keep it off the lane select.
    for (genvar s = 0; s < 2; s++) begin : g_ready
      always_comb begin
        if (lane_done_match[i][s]) begin
          lane_ready[i][s] = 1'b1;
        end else if (lane_local_match[i][s]) begin
          lane_ready[i][s] = pick_ready;
        end else begin
          lane_ready[i][s] = |(lane_remote_match[i][s] & remote_ready);
        end
      end
    end

    assign lane_request[i] = &lane_ready[i] & ((lane_class[i] != OP_LOAD) | slot_available_next);
  end

  // ENTRY ARRAY
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    iq_slice_entry #(
      .ENTRIES (ENTRIES)
    ) u_entry (
      .clk                 (clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .write               (entry_write[e]),
      .lane_select         (lane_select[e]),
      .dsp_class           (lane_class),
      .dsp_dst_valid       (lane_dst_valid),
      .dsp_dst             (lane_dst),
      .dsp_lat             (lane_lat),
      .dsp_src0            (lane_src0),
      .dsp_src1            (lane_src1),
      .dsp_payload         (lane_payload),
      .lane_producer_valid (lane_producer_valid),
      .lane_producer       (lane_producer),
      .lane_local_match    (lane_local_match),
      .lane_remote_match   (lane_remote_match),
      .lane_done_match     (lane_done_match),
      .lane_request        (lane_request),
      .grant_vector        (grant),
      .older               (older[e]),
      .pick_countdown      (winner_countdown),
      .pick_valid          (pick_valid),
      .pick_ready          (pick_ready),
      .pick_vector         (pick_vector),
      .remote_valid        (remote_valid),
      .remote_tag          (remote_tag),
      .remote_countdown    (remote_countdown),
      .remote_ready        (remote_ready),
      .remote_vector       (remote_vector),
      .done_valid          (done_valid),
      .done_tag            (done_tag),
      .ver_hit             (ver_hit),
      .ver_miss            (ver_miss),
      .port_hit            (port_hit),
      .port_miss           (port_miss),
      .port_miss_id        (port_miss_id),
      .port_filled         (port_filled),
      .fill_valid          (fill_valid),
      .fill_id             (fill_id),
      .grant               (grant[e]),
      .complete_grant      (complete_grant[e]),
      .slot_index          (slot_index),
      .slot_available_next (slot_available_next),
      .valid               (entry_valid[e]),
      .request             (entry_request[e]),
      .complete_request    (entry_complete[e]),
      .poisoned            (entry_poisoned[e]),
      .is_load             (entry_load[e]),
      .op_class            (entry_class[e]),
      .dst_valid           (entry_dst_valid[e]),
      .dst                 (entry_dst[e]),
      .src0                (entry_src0[e]),
      .src1                (entry_src1[e]),
      .payload             (entry_payload[e]),
      .vector              (entry_vector[e]),
      .broadcast_lat       (entry_broadcast_lat[e]),
      .broadcast_countdown (entry_broadcast_countdown[e]),
      .broadcast_ready     (entry_broadcast_ready[e])
    );
  end

  // AGE AND SELECT
  iq_slice_age #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk              (clk),
    .write            (entry_write),
    .request          (entry_request),
    .complete_request (entry_complete),
    .grant            (grant),
    .complete_grant   (complete_grant),
    .older            (older)
  );

  // WINNER MUX
  always_comb begin
    winner_load = 1'b0;
    winner_class = '0;
    winner_dst_valid = 1'b0;
    winner_dst = '0;
    winner_src0 = '0;
    winner_src1 = '0;
    winner_payload = '0;
    winner_vector = '0;
    winner_lat = '0;
    winner_countdown = '0;
    winner_ready = 1'b0;
    complete_dst_valid = 1'b0;
    complete_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      winner_load = winner_load | (grant[e] & entry_load[e]);
      winner_class = winner_class | ({CLASS_W{grant[e]}} & entry_class[e]);
      winner_dst_valid = winner_dst_valid | (grant[e] & entry_dst_valid[e]);
      winner_dst = winner_dst | ({TAG_W{grant[e]}} & entry_dst[e]);
      winner_src0 = winner_src0 | ({TAG_W{grant[e]}} & entry_src0[e]);
      winner_src1 = winner_src1 | ({TAG_W{grant[e]}} & entry_src1[e]);
      winner_payload = winner_payload | ({PAYLOAD_W{grant[e]}} & entry_payload[e]);
      winner_vector = winner_vector | ({SLOTS{grant[e]}} & entry_vector[e]);
      winner_lat = winner_lat | ({LAT_W{grant[e]}} & entry_broadcast_lat[e]);
      winner_countdown = winner_countdown | ({LAT_W{grant[e]}} & entry_broadcast_countdown[e]);
      winner_ready = winner_ready | (grant[e] & entry_broadcast_ready[e]);
      complete_dst_valid = complete_dst_valid | (complete_grant[e] & entry_dst_valid[e]);
      complete_tag = complete_tag | ({TAG_W{complete_grant[e]}} & entry_dst[e]);
    end
  end

  assign picked_any = |entry_request;
  assign complete_any = |entry_complete;

  // A pick whose vector meets a miss at this edge wakes nobody and is not
  // broadcast. The compare sits after the winner's vector mux, where the late
  // verdict meets the select, and stays out of each source's wake.
  assign pick_valid = picked_any & ~|(winner_vector & ver_miss);
  assign pick_ready = winner_ready & pick_valid;
  assign pick_vector = (winner_vector | ({SLOTS{winner_load}} & slot_vector)) & ~ver_hit;

  // LOAD SLOTS
  always_comb begin
    logic taken;
    taken = 1'b0;
    slot_index = '0;
    for (int k = 0; k < PORT_SLOTS; k++) begin
      slot_first[k] = slot_free[k] & ~taken;
      if (slot_first[k]) begin
        slot_index = SLOT_W'(k);
      end
      taken = taken | slot_free[k];
    end
  end

  assign slot_vector = load_port ? {slot_first, {PORT_SLOTS{1'b0}}} : {{PORT_SLOTS{1'b0}}, slot_first};
  assign slot_free_next = (slot_free & ~({PORT_SLOTS{winner_load}} & slot_first)) | port_hit | port_miss;

  // Loads request for the next cycle as if a requesting load took a slot in
  // this one, which keeps the select off this path. A load then waits a cycle
  // only when one slot is free and the load that requested was not picked.
  always_comb begin
    int free_count;
    free_count = 0;
    for (int k = 0; k < PORT_SLOTS; k++) begin
      free_count = free_count + int'(slot_free[k]);
    end
    slot_free_one = (free_count >= 1);
    slot_free_two = (free_count >= 2);
  end

  assign load_requested = |(entry_request & entry_load);
  assign slot_available_next = slot_free_two | (slot_free_one & ~load_requested) | |port_hit | |port_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
    end else begin
      slot_free <= slot_free_next;
    end
  end

  // ISSUE AND BROADCAST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_dst_valid <= 1'b0;
      bc_out_valid <= 1'b0;
      done_out_valid <= 1'b0;
      done_out_dst_valid <= 1'b0;
    end else begin
      iss_valid <= picked_any;
      iss_dst_valid <= winner_dst_valid;
      bc_out_valid <= pick_valid & winner_dst_valid;
      done_out_valid <= complete_any;
      done_out_dst_valid <= complete_dst_valid;
    end
  end

  always_ff @(posedge clk) begin
    iss_class <= winner_class;
    iss_dst <= winner_dst;
    iss_src0 <= winner_src0;
    iss_src1 <= winner_src1;
    iss_payload <= winner_payload;
    iss_vec <= pick_vector;
    iss_slot <= winner_load ? slot_index : '0;
    bc_out_tag <= winner_dst;
    bc_out_lat <= winner_lat;
    bc_out_vec <= pick_vector;
    done_out_tag <= complete_tag;
  end

  // OCCUPANCY
  // The counts are summed as balanced trees, since a chain of 32 adders does
  // not fit the cycle.
  always_comb begin
    logic [5:0] used_sum [2*ENTRIES];
    logic [5:0] poison_sum [2*ENTRIES];
    for (int e = 0; e < ENTRIES; e++) begin
      used_sum[ENTRIES+e] = 6'(entry_valid[e]);
      poison_sum[ENTRIES+e] = 6'(entry_poisoned[e]);
    end
    for (int n = ENTRIES - 1; n >= 1; n--) begin
      used_sum[n] = used_sum[2*n] + used_sum[2*n+1];
      poison_sum[n] = poison_sum[2*n] + poison_sum[2*n+1];
    end
    used_count = used_sum[1];
    poison_count = poison_sum[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occ_used <= '0;
      occ_poison <= '0;
    end else begin
      occ_used <= used_count;
      occ_poison <= poison_count;
    end
  end

  assign scan_out = '0;

endmodule
