// Clock select for a functional clock that is asynchronous to the select.
module iq_clock_mux_async (
  input  logic func_clk,
  input  logic shift_clk,
  input  logic select,       // scan_mode
  output logic clk_out
);

  // RELEASE
  // The select may change at either level of the functional clock, so the
  // gate is opened by a set-reset register. A high select clears it at once,
  // which at most cuts a high phase short. With the select low it is set
  // while the functional clock is low, so a change made while the clock is
  // low neither passes nor loses a rising edge. A change made while the clock
  // is high leaves the gate shut until the clock falls. The clocked input
  // sets it again at the falling edge and gives the timer a clock on it.
  logic func_clk_n;
  logic select_n;
  logic set_n;
  logic closed;              // register output, low when released
  logic released;

  INVx1_ASAP7_75t_R u_clock_inverter (
    .A(func_clk),
    .Y(func_clk_n)
  );

  INVx1_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  OR2x2_ASAP7_75t_R u_set (
    .A(func_clk),
    .B(select),
    .Y(set_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_release (
    .CLK(func_clk_n),
    .D(1'b1),
    .SETN(set_n),
    .RESETN(select_n),
    .QN(closed)
  );

  INVx1_ASAP7_75t_R u_release_inverter (
    .A(closed),
    .Y(released)
  );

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
