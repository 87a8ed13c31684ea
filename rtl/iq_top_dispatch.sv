// Dispatch registers, steering by free entries and the dispatch bus to the slices.
module iq_top_dispatch
  import iq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [LANES-1:0]            disp_valid,
  input  logic [LANES*CLASS_W-1:0]    disp_class,
  input  logic [LANES-1:0]            disp_dst_valid,
  input  logic [LANES*TAG_W-1:0]      disp_dst,
  input  logic [LANES*TAG_W-1:0]      disp_src0,
  input  logic [LANES*TAG_W-1:0]      disp_src1,
  input  logic [LANES-1:0]            disp_src0_ready,
  input  logic [LANES-1:0]            disp_src1_ready,
  input  logic [LANES*PAYLOAD_W-1:0]  disp_payload,

  input  logic [8*LAT_W-1:0]          latency_table,
  input  logic [SLICES-1:0]           done_valid,       // relay registers, every completion
  input  logic [SLICES-1:0]           done_wake,        // relay registers, completions with a destination
  input  logic [SLICES*TAG_W-1:0]     done_tag,

  output logic [SLICES*LANES-1:0]     dsp_valid,
  output logic [LANES*CLASS_W-1:0]    dsp_class,
  output logic [LANES-1:0]            dsp_dst_valid,
  output logic [LANES*TAG_W-1:0]      dsp_dst,
  output logic [LANES*LAT_W-1:0]      dsp_lat,
  output logic [LANES*TAG_W-1:0]      dsp_src0,
  output logic [LANES*TAG_W-1:0]      dsp_src1,
  output logic [LANES-1:0]            dsp_src0_ready,
  output logic [LANES-1:0]            dsp_src1_ready,
  output logic [LANES*PAYLOAD_W-1:0]  dsp_payload
);

  localparam int COUNT_W = 6;   // free entries, up to 36

  // NORTH EDGE REGISTERS
  // The port class of each lane is decoded ahead of the register, because its
  // lane counts start the free-count loop of the steering stage.
  // Port classes: 0 ALU (slices 0 to 3), 1 LOAD (4, 5), 2 STORE (6), 3 COMPLEX (7).
  logic [LANES-1:0]           in_class [4];
  logic [CLASS_W-1:0]         lane_class   [LANES];
  logic [LANES-1:0]           lane_dst_valid;
  logic [TAG_W-1:0]           lane_dst     [LANES];
  logic [TAG_W-1:0]           lane_src0    [LANES];
  logic [TAG_W-1:0]           lane_src1    [LANES];
  logic [LANES-1:0]           lane_ready0;
  logic [LANES-1:0]           lane_ready1;
  logic [PAYLOAD_W-1:0]       lane_payload [LANES];

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      logic [CLASS_W-1:0] op_class;
      op_class = disp_class[i*CLASS_W +: CLASS_W];
      if (reset) begin
        in_class[0][i] <= 1'b0;
        in_class[1][i] <= 1'b0;
        in_class[2][i] <= 1'b0;
        in_class[3][i] <= 1'b0;
      end else begin
        in_class[0][i] <= disp_valid[i] && (op_class inside {OP_ALU, OP_SHIFT, OP_BRANCH, OP_MOVE});
        in_class[1][i] <= disp_valid[i] && (op_class == OP_LOAD);
        in_class[2][i] <= disp_valid[i] && (op_class == OP_STORE);
        in_class[3][i] <= disp_valid[i] && (op_class inside {OP_MUL, OP_DIV});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      lane_class[i] <= disp_class[i*CLASS_W +: CLASS_W];
      lane_dst[i] <= disp_dst[i*TAG_W +: TAG_W];
      lane_src0[i] <= disp_src0[i*TAG_W +: TAG_W];
      lane_src1[i] <= disp_src1[i*TAG_W +: TAG_W];
      lane_payload[i] <= disp_payload[i*PAYLOAD_W +: PAYLOAD_W];
    end
    lane_dst_valid <= disp_dst_valid;
    lane_ready0 <= disp_src0_ready;
    lane_ready1 <= disp_src1_ready;
  end

  // Lane position within its class
  logic [2:0] lane_order [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_order[i] = '0;
      for (int j = 0; j < i; j++) begin
        for (int c = 0; c < 4; c++) begin
          if (in_class[c][i] && in_class[c][j]) begin
            lane_order[i] = lane_order[i] + 3'd1;
          end
        end
      end
    end
  end

  // RANK SLICES BY FREE ENTRIES
  logic [COUNT_W-1:0] free_count [SLICES];

  function automatic int port_class(input int s);
    if (s < 4) begin
      return 0;
    end
    if (s < 6) begin
      return 1;
    end
    return s - 4;
  endfunction

  function automatic int first_slice(input int s);
    if (s < 4) begin
      return 0;
    end
    return (s < 6) ? 4 : s;
  endfunction

  function automatic int last_slice(input int s);
    if (s < 4) begin
      return 3;
    end
    return (s < 6) ? 5 : s;
  endfunction

  // Counts in the fill arithmetic are saturated at six, the most lanes of a
  // cycle, and kept as thermometer codes (bit j set for a count above j), so
  // that each sum or compare is two gate levels on the free-count loop.
  function automatic logic [LANES-1:0] sum_saturated(input logic [LANES-1:0] a, input logic [LANES-1:0] b);
    logic [LANES-1:0] total;
    for (int j = 0; j < LANES; j++) begin
      total[j] = a[j] | b[j];
      for (int i = 0; i < j; i++) begin
        total[j] = total[j] | (a[i] & b[j-1-i]);
      end
    end
    return total;
  endfunction

  function automatic logic [2:0] count_of(input logic [LANES-1:0] code);
    logic [2:0] count;
    count[0] = (code[0] && !code[1]) || (code[2] && !code[3]) || (code[4] && !code[5]);
    count[1] = (code[1] && !code[3]) || code[5];
    count[2] = code[3];
    return count;
  endfunction

  // Lanes past start, up to room
  function automatic logic [LANES-1:0] lanes_given(input logic [LANES-1:0] lanes,
                                                   input logic [LANES-1:0] start,
                                                   input logic [LANES-1:0] room);
    logic [LANES-1:0] given;
    for (int g = 1; g <= LANES; g++) begin
      logic enough;
      enough = 1'b0;
      for (int k = 0; k <= LANES - g; k++) begin
        logic start_is_k;
        start_is_k = (k == 0) ? !start[0] : (start[k-1] && !start[k]);
        enough = enough | (start_is_k && lanes[k+g-1]);
      end
      given[g-1] = room[g-1] && enough;
    end
    return given;
  endfunction

  logic [LANES-1:0] room [SLICES];     // free count saturated at six, registered
  logic [LANES-1:0] class_lanes [4];

  // Lane counts of each class, summed as a tree of lane pairs
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [LANES-1:0] pair [3];
      for (int k = 0; k < 3; k++) begin
        pair[k] = sum_saturated(LANES'(in_class[c][2*k]), LANES'(in_class[c][2*k+1]));
      end
      class_lanes[c] = sum_saturated(sum_saturated(pair[0], pair[1]), pair[2]);
    end
  end

  // Each slice takes the lanes from fill_start up to fill_limit, where
  // fill_start adds the room of every slice ranked ahead of it. Sums and
  // counts are formed for every set of slices that may rank ahead, in
  // parallel with the free-count compares, which then select one.
  logic [2:0]       ahead [SLICES];    // other slices of the class ranked ahead
  logic [LANES-1:0] start_option [SLICES][8];
  logic [LANES-1:0] limit_option [SLICES][8];
  logic [2:0]       given_option [SLICES][8];
  logic [LANES-1:0] fill_start [SLICES];
  logic [LANES-1:0] fill_limit [SLICES];
  logic [2:0]       given [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_fill
    always_comb begin
      int k;
      k = 0;
      ahead[s] = '0;
      for (int m = 0; m < 8; m++) begin
        start_option[s][m] = '0;
      end
      for (int t = first_slice(s); t <= last_slice(s); t++) begin
        if (t != s) begin
          ahead[s][k] = (t < s) ? (free_count[t] >= free_count[s]) : (free_count[t] > free_count[s]);
          for (int m = 0; m < 8; m++) begin
            if (m[k]) begin
              start_option[s][m] = sum_saturated(start_option[s][m], room[t]);
            end
          end
          k = k + 1;
        end
      end
    end

    always_comb begin
      for (int m = 0; m < 8; m++) begin
        limit_option[s][m] = sum_saturated(start_option[s][m], room[s]);
        given_option[s][m] = count_of(lanes_given(class_lanes[port_class(s)], start_option[s][m], room[s]));
      end
    end

    assign fill_start[s] = start_option[s][ahead[s]];
    assign fill_limit[s] = limit_option[s][ahead[s]];
    assign given[s] = given_option[s][ahead[s]];
  end

  // STEERING
  // The codes are widened to eight bits so that every lane position reads a
  // defined bit, although no position passes five.
  logic [LANES-1:0] steer [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [7:0] start_wide;
      logic [7:0] limit_wide;
      start_wide = {2'b11, fill_start[s]};
      limit_wide = {2'b00, fill_limit[s]};
      for (int i = 0; i < LANES; i++) begin
        steer[s][i] = in_class[port_class(s)][i]
                   && !start_wide[lane_order[i]]
                   && limit_wide[lane_order[i]];
      end
    end
  end

  // FREE ENTRIES
  // The next count and room are formed for every possible number of lanes
  // given, and the steering result selects one at the end of the cycle.
  // The eighth option repeats the seventh, since no more than six lanes are given.
  logic [COUNT_W-1:0] free_option [SLICES][8];
  logic [LANES-1:0]   room_option [SLICES][8];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int g = 0; g <= LANES; g++) begin
        free_option[s][g] = free_count[s] + COUNT_W'(done_valid[s]) - COUNT_W'(g);
        for (int j = 0; j < LANES; j++) begin
          room_option[s][g][j] = free_option[s][g] > COUNT_W'(j);
        end
      end
      free_option[s][7] = free_option[s][LANES];
      room_option[s][7] = room_option[s][LANES];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (reset) begin
        free_count[s] <= COUNT_W'(ENTRIES);
        room[s] <= '1;
      end else begin
        free_count[s] <= free_option[s][given[s]];
        room[s] <= room_option[s][given[s]];
      end
    end
  end

  // LATENCY LOOKUP
  logic [LAT_W-1:0] lane_latency [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_latency[i] = latency_table[lane_class[i]*LAT_W +: LAT_W];
      if (lane_latency[i] == '0) begin
        lane_latency[i] = 4'd1;
      end
    end
  end

  // COMPLETIONS OF THIS CYCLE AND THE LAST
  logic [SLICES-1:0]  done_wake_last;
  logic [TAG_W-1:0]   done_tag_last [SLICES];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_wake_last <= '0;
    end else begin
      done_wake_last <= done_wake;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      done_tag_last[s] <= done_tag[s*TAG_W +: TAG_W];
    end
  end

  function automatic logic completed(input logic [TAG_W-1:0] tag,
                                     input logic [SLICES-1:0] valid_now,
                                     input logic [SLICES*TAG_W-1:0] tag_now,
                                     input logic [SLICES-1:0] valid_last,
                                     input logic [SLICES*TAG_W-1:0] tag_last);
    logic hit;
    hit = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      hit = hit | (valid_now[s] && tag_now[s*TAG_W +: TAG_W] == tag);
      hit = hit | (valid_last[s] && tag_last[s*TAG_W +: TAG_W] == tag);
    end
    return hit;
  endfunction

  logic [SLICES*TAG_W-1:0] done_tag_last_flat;
  logic [LANES-1:0]        ready0;
  logic [LANES-1:0]        ready1;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      done_tag_last_flat[s*TAG_W +: TAG_W] = done_tag_last[s];
    end
    for (int i = 0; i < LANES; i++) begin
      ready0[i] = lane_ready0[i]
               || completed(lane_src0[i], done_wake, done_tag, done_wake_last, done_tag_last_flat);
      ready1[i] = lane_ready1[i]
               || completed(lane_src1[i], done_wake, done_tag, done_wake_last, done_tag_last_flat);
    end
  end

  // DISPATCH BUS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (reset) begin
        dsp_valid[s*LANES +: LANES] <= '0;
      end else begin
        dsp_valid[s*LANES +: LANES] <= steer[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      dsp_class[i*CLASS_W +: CLASS_W] <= lane_class[i];
      dsp_dst[i*TAG_W +: TAG_W] <= lane_dst[i];
      dsp_lat[i*LAT_W +: LAT_W] <= lane_latency[i];
      dsp_src0[i*TAG_W +: TAG_W] <= lane_src0[i];
      dsp_src1[i*TAG_W +: TAG_W] <= lane_src1[i];
      dsp_payload[i*PAYLOAD_W +: PAYLOAD_W] <= lane_payload[i];
    end
    dsp_dst_valid <= lane_dst_valid;
    dsp_src0_ready <= ready0;
    dsp_src1_ready <= ready1;
  end

endmodule
