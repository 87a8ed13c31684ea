// Earlier shift phases of the top, from a free-running Johnson counter,
// with the rest of the top's test module as it stands.
module iq_top_test (
  input  logic       clk_core,
  input  logic       clk_fabric,
  input  logic       rst_core_n,
  input  logic       rst_fabric_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic [7:0] slice_clk,
  output logic       core_clk,
  output logic       fabric_clk,
  output logic       scan_phase,
  output logic       scan_enable,
  output logic [7:0] slice_rst_n,
  output logic       core_reset,        // synchronized, registered
  output logic       core_reset_next,   // value of core_reset in the next cycle
  output logic       fabric_reset,
  output logic       core_reset_seen,   // fabric domain
  output logic       fabric_reset_seen, // core domain
  output logic       core_crossing_hold // core domain
);

  // SCAN ENABLE
  always_ff @(posedge clk_core) begin
    scan_enable <= scan_mode & scan_en;
  end

  // SHIFT PHASES
  // The counter runs from the raw core clock and is reset only in func mode,
  // because in shift mode its own phase clocks the reset synchronizer.
  logic [1:0] johnson;
  logic [3:0] shift_phase;

  always_ff @(posedge clk_core) begin
    if (core_reset && !scan_mode) begin
      johnson <= 2'b00;
    end else begin
      johnson[0] <= ~johnson[1];
      johnson[1] <= johnson[0];
    end
  end

  assign shift_phase[0] = johnson[0];
  assign shift_phase[1] = johnson[1];
  assign shift_phase[2] = ~johnson[0];
  assign shift_phase[3] = ~johnson[1];

  // CLOCK SELECTION
  for (genvar s = 0; s < 8; s++) begin : g_slice_clock
    iq_clock_mux u_clock_mux (
      .func_clk(clk_core),
      .shift_clk(shift_phase[s % 4]),
      .select(scan_mode),
      .clk_out(slice_clk[s])
    );
  end

  iq_clock_mux u_clock_mux_core (
    .func_clk(clk_core),
    .shift_clk(shift_phase[0]),
    .select(scan_mode),
    .clk_out(core_clk)
  );

  iq_clock_mux_async u_clock_mux_fabric (
    .func_clk(clk_fabric),
    .shift_clk(shift_phase[0]),
    .select(scan_mode),
    .clk_out(fabric_clk)
  );

  // CORE RESET
  logic core_release;

  iq_sync u_sync_core_reset (
    .clk(core_clk),
    .data_in(rst_core_n),
    .data_out(core_release)
  );

  always_ff @(posedge core_clk) begin
    core_reset <= ~core_release;
    slice_rst_n <= {8{core_release}};
  end

  assign core_reset_next = ~core_release;

  // PHASE MARK
  // The tester finds the capture edge of scan_in from this toggle, since the
  // phase counter's state is not seen at the boundary.
  always_ff @(posedge core_clk) begin
    if (core_reset && !scan_mode) begin
      scan_phase <= 1'b0;
    end else begin
      scan_phase <= ~scan_phase;
    end
  end

  // FABRIC RESET
  logic fabric_release;

  iq_sync u_sync_fabric_reset (
    .clk(fabric_clk),
    .data_in(rst_fabric_n),
    .data_out(fabric_release)
  );

  assign fabric_reset = ~fabric_release;

  // CROSS-DOMAIN RESETS
  // The core status is held for three cycles after the core reset, and then
  // until the fabric side is seen to have taken it, so that a reset of any
  // width reaches the fabric side. The core side of the register crossing
  // stays cleared until the fabric side is seen to have left it again. By then
  // the fabric side has answered every access that the reset cut with ERROR
  // and dropped its request, so the core side never takes a request that the
  // fabric side raised before it saw the reset.
  logic [1:0] status_hold;
  logic       core_status;
  logic       core_status_echo;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_hold <= 2'd3;
    end else if (status_hold != 2'd0) begin
      status_hold <= status_hold - 2'd1;
    end
    core_status <= core_reset | (status_hold != 2'd0) | (core_status & ~core_status_echo);
  end

  iq_sync u_sync_core_status (
    .clk(fabric_clk),
    .data_in(core_status),
    .data_out(core_reset_seen)
  );

  iq_sync u_sync_core_echo (
    .clk(core_clk),
    .data_in(core_reset_seen),
    .data_out(core_status_echo)
  );

  assign core_crossing_hold = core_status | core_status_echo;

  iq_sync u_sync_fabric_status (
    .clk(core_clk),
    .data_in(fabric_reset),
    .data_out(fabric_reset_seen)
  );

endmodule
