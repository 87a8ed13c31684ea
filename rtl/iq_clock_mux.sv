// Static clock select between the functional clock and a shift phase.
module iq_clock_mux (
  input  logic func_clk,
  input  logic shift_clk,
  input  logic select,       // scan_mode
  output logic clk_out
);

  // Kit cells keep one mux per slice through synthesis, so that each slice's
  // clock tree starts at its own mux. The functional clock passes a plain AND
  // first, where the timer checks the select against the clock's low phase.
  logic select_n;
  logic func_gated;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AND2x2_ASAP7_75t_R u_gate (
    .A(func_clk),
    .B(select_n),
    .Y(func_gated)
  );

  AO21x2_ASAP7_75t_R u_mux (
    .A1(shift_clk),
    .A2(select),
    .B(func_gated),
    .Y(clk_out)
  );

endmodule
