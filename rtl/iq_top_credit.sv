// Credits returned to rename for each port class.
module iq_top_credit
  import iq_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              reset_next,
  input  logic [SLICES-1:0] done_out_valid,   // slice outputs, registered in the relay at the same edge
  output logic [7:0]        disp_credit_alu,
  output logic [7:0]        disp_credit_load,
  output logic [7:0]        disp_credit_store,
  output logic [7:0]        disp_credit_complex
);

  logic [2:0] alu_done;
  logic [1:0] load_done;

  assign alu_done = 3'(done_out_valid[0]) + 3'(done_out_valid[1]) + 3'(done_out_valid[2]) + 3'(done_out_valid[3]);
  assign load_done = 2'(done_out_valid[4]) + 2'(done_out_valid[5]);

  // The whole capacity goes out in the first cycle after the reset.
  always_ff @(posedge clk) begin
    if (reset && !reset_next) begin
      disp_credit_alu <= 8'(4 * ENTRIES);
      disp_credit_load <= 8'(2 * ENTRIES);
      disp_credit_store <= 8'(ENTRIES);
      disp_credit_complex <= 8'(ENTRIES);
    end else if (reset) begin
      disp_credit_alu <= '0;
      disp_credit_load <= '0;
      disp_credit_store <= '0;
      disp_credit_complex <= '0;
    end else begin
      disp_credit_alu <= 8'(alu_done);
      disp_credit_load <= 8'(load_done);
      disp_credit_store <= 8'(done_out_valid[6]);
      disp_credit_complex <= 8'(done_out_valid[7]);
    end
  end

endmodule
