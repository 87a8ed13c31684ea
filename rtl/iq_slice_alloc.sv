// Write port steering: the k-th valid lane goes to the k-th free entry.
module iq_slice_alloc
  import iq_pkg::LANES;
#(
  parameter int ENTRIES = iq_pkg::ENTRIES
) (
  input  logic [ENTRIES-1:0]            valid,
  input  logic [LANES-1:0]              dsp_valid,
  output logic [ENTRIES-1:0][LANES-1:0] lane_select,
  output logic [ENTRIES-1:0]            write
);

  localparam int LEVELS = $clog2(ENTRIES);

  // Counts are thermometer codes capped at LANES: bit k is set when the count exceeds k.
  function automatic logic [LANES-1:0] add_capped(input logic [LANES-1:0] left, input logic [LANES-1:0] right);
    logic [LANES:0] left_at_least;
    logic [LANES:0] right_at_least;
    logic [LANES-1:0] sum;
    left_at_least = {left, 1'b1};
    right_at_least = {right, 1'b1};
    sum = '0;
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j <= k + 1; j++) begin
        sum[k] = sum[k] | (left_at_least[j] & right_at_least[k+1-j]);
      end
    end
    return sum;
  endfunction

  logic [ENTRIES-1:0]            free;
  logic [LANES-1:0]              prefix [LEVELS+1][ENTRIES];
  logic [LANES-1:0]              free_below [ENTRIES];
  logic [ENTRIES-1:0][LANES-1:0] entry_rank;          // one-hot: entry e is the k-th free entry
  logic [LANES-1:0][LANES-1:0]   lane_rank;           // one-hot: lane i is the k-th valid lane
  logic [LANES-1:0]              lane_count;          // thermometer of the valid lanes

  assign free = ~valid;

  // FREE ENTRIES BELOW EACH ENTRY
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      prefix[0][e] = {{(LANES-1){1'b0}}, free[e]};
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (((e >> l) & 1) == 1) begin
          prefix[l+1][e] = add_capped(prefix[l][e], prefix[l][((e >> l) << l) - 1]);
        end else begin
          prefix[l+1][e] = prefix[l][e];
        end
      end
    end
  end

  always_comb begin
    free_below[0] = '0;
    for (int e = 1; e < ENTRIES; e++) begin
      free_below[e] = prefix[LEVELS][e-1];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_rank[e][0] = free[e] & ~free_below[e][0];
      for (int k = 1; k < LANES; k++) begin
        entry_rank[e][k] = free[e] & free_below[e][k-1] & ~free_below[e][k];
      end
    end
  end

  // VALID LANES BELOW EACH LANE
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      int below;
      below = 0;
      for (int j = 0; j < i; j++) begin
        below = below + int'(dsp_valid[j]);
      end
      for (int k = 0; k < LANES; k++) begin
        lane_rank[i][k] = dsp_valid[i] & (below == k);
      end
    end
  end

  always_comb begin
    lane_count = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_count = add_capped(lane_count, {{(LANES-1){1'b0}}, dsp_valid[i]});
    end
  end

  // SELECT
  // The write enable is formed from the lane count alone, because it feeds the
  // entry's clock gate, which needs its enable early.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      write[e] = |(entry_rank[e] & lane_count);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int i = 0; i < LANES; i++) begin
        lane_select[e][i] = |(entry_rank[e] & lane_rank[i]);
      end
    end
  end

endmodule
