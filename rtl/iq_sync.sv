// Two-flop synchronizer for one level signal.
module iq_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // The first stage may go metastable, so it has no reset and stays out of the scan chains.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
