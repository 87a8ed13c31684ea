// Load-pipe reports turned into slot verdicts and fills for the slices.
module iq_top_load
  import iq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic [1:0]              ld_valid,
  input  logic [1:0]              ld_hit,
  input  logic [2*MISSID_W-1:0]   ld_miss_id,
  input  logic                    ld_fill_valid,
  input  logic [MISSID_W-1:0]     ld_fill_id,

  input  logic [1:0]              issued_valid,    // iss_valid of ports 4 and 5
  input  logic [2*SLOT_W-1:0]     slice_iss_slot,  // iss_slot of slices 4 and 5

  output logic [SLOTS-1:0]        ver_hit,
  output logic [SLOTS-1:0]        ver_miss,
  output logic [2*MISSID_W-1:0]   ver_miss_id,
  output logic [1:0]              ver_filled,
  output logic                    fill_valid,
  output logic [MISSID_W-1:0]     fill_id,

  output logic [1:0]              miss_event,      // miss verdicts driven in this cycle
  output logic                    fill_event       // fill registered from the load pipe
);

  localparam int REPORT_DELAY = 5;   // from the load on iss_ to its registered report

  // ISSUED LOAD SLOTS
  // Stage k holds the slot of the load that was on iss_ k cycles ago.
  logic [1:0]        record_valid [1:REPORT_DELAY];
  logic [SLOT_W-1:0] record_slot  [REPORT_DELAY+1][2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      record_slot[0][p] <= slice_iss_slot[p*SLOT_W +: SLOT_W];
    end
    for (int k = 1; k <= REPORT_DELAY; k++) begin
      record_slot[k] <= record_slot[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 1; k <= REPORT_DELAY; k++) begin
        record_valid[k] <= '0;
      end
    end else begin
      record_valid[1] <= issued_valid;
      for (int k = 2; k <= REPORT_DELAY; k++) begin
        record_valid[k] <= record_valid[k-1];
      end
    end
  end

  // EAST EDGE REGISTERS
  logic [1:0]          report_valid;
  logic [1:0]          report_hit;
  logic [MISSID_W-1:0] report_id [2];
  logic                fill_seen;
  logic [MISSID_W-1:0] fill_seen_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= '0;
      fill_seen <= 1'b0;
    end else begin
      report_valid <= ld_valid;
      fill_seen <= ld_fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_hit <= ld_hit;
    report_id[0] <= ld_miss_id[0 +: MISSID_W];
    report_id[1] <= ld_miss_id[MISSID_W +: MISSID_W];
    fill_seen_id <= ld_fill_id;
  end

  // VERDICTS
  // A load with no report is taken as a hit.
  logic [1:0]       missed;
  logic [SLOTS-1:0] next_hit;
  logic [SLOTS-1:0] next_miss;
  logic [1:0]       next_filled;

  always_comb begin
    next_hit = '0;
    next_miss = '0;
    for (int p = 0; p < 2; p++) begin
      missed[p] = record_valid[REPORT_DELAY][p] && report_valid[p] && !report_hit[p];
      for (int s = 0; s < PORT_SLOTS; s++) begin
        if (record_slot[REPORT_DELAY][p] == SLOT_W'(s)) begin
          next_hit[p*PORT_SLOTS + s] = record_valid[REPORT_DELAY][p] && !missed[p];
          next_miss[p*PORT_SLOTS + s] = missed[p];
        end
      end
      next_filled[p] = missed[p] && fill_seen && (fill_seen_id == report_id[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ver_hit <= '0;
      ver_miss <= '0;
      ver_filled <= '0;
      miss_event <= '0;
    end else begin
      ver_hit <= next_hit;
      ver_miss <= next_miss;
      ver_filled <= next_filled;
      miss_event <= missed;
    end
  end

  always_ff @(posedge clk) begin
    ver_miss_id <= {report_id[1], report_id[0]};
  end

  // FILLS
  // A fill reaches the slices two cycles after the load pipe. The verdict for
  // a report in cycle R is applied at the end of R+2, so a fill in R is merged
  // into it and a fill in R+1 or later finds the load already marked missed.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_seen;
    end
  end

  always_ff @(posedge clk) begin
    fill_id <= fill_seen_id;
  end

  assign fill_event = fill_seen;

endmodule
