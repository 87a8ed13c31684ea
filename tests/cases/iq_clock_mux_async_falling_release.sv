// Fabric clock select of layout t28, released only at a falling edge of the functional clock.
module iq_clock_mux_async (
  input  logic func_clk,
  input  logic shift_clk,
  input  logic select,       // scan_mode
  output logic clk_out
);

  // RELEASE
  // The select may change at either level of the functional clock. A rising
  // select closes the functional gate at once, which at most cuts a high phase
  // short. After the select falls the gate opens again only at a falling edge
  // of the functional clock, so its next rising edge is the first one passed.
  logic released;

  always_ff @(negedge func_clk or posedge select) begin
    if (select) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // SELECT
  logic func_gated;

  AND2x2_ASAP7_75t_R u_gate (
    .A(func_clk),
    .B(released),
    .Y(func_gated)
  );

  AO21x2_ASAP7_75t_R u_mux (
    .A1(shift_clk),
    .A2(select),
    .B(func_gated),
    .Y(clk_out)
  );

endmodule
