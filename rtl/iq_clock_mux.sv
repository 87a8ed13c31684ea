// Static clock select between the functional clock and a shift phase.
module iq_clock_mux (
  input  logic func_clk,
  input  logic shift_clk,
  input  logic select,       // scan_mode
  output logic clk_out
);

  // Kit cells keep one mux per slice through synthesis, so that each slice's
  // clock tree starts at its own mux.
  logic select_n;

  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(func_clk),
    .A2(select_n),
    .B1(shift_clk),
    .B2(select),
    .Y(clk_out)
  );

endmodule
