// Age matrix of the slice's entries with oldest-first pick and completion selects.
module iq_slice_age #(
  parameter int ENTRIES = iq_pkg::ENTRIES
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] write,
  input  logic [ENTRIES-1:0] request,
  input  logic [ENTRIES-1:0] complete_request,
  output logic [ENTRIES-1:0] grant,
  output logic [ENTRIES-1:0] complete_grant,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older  // older[i][j]: entry j is older than entry i
);

  // MATRIX
  // Only the upper triangle is stored. Lanes go to free entries in index order,
  // so of two entries written together the lower one is the older.
  for (genvar a = 0; a < ENTRIES; a++) begin : g_row
    assign older[a][a] = 1'b0;
    for (genvar b = a + 1; b < ENTRIES; b++) begin : g_column
      logic ahead;                                 // entry a is older than entry b

      always_ff @(posedge clk) begin
        if (write[b]) begin
          ahead <= 1'b1;
        end else if (write[a]) begin
          ahead <= 1'b0;
        end
      end

      assign older[b][a] = ahead;
      assign older[a][b] = ~ahead;
    end
  end

  // SELECTS
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      grant[i] = request[i] & ~|(request & older[i]);
      complete_grant[i] = complete_request[i] & ~|(complete_request & older[i]);
    end
  end

endmodule
