`timescale 1ns/1ps

// Slice clocks of the RTL top across shift bursts, capture cycles and mode changes.
module shift_modes_tb;

  localparam realtime QUARTER = 0.3125;  // a quarter of the 800 MHz core period
  localparam int      SLICES = 8;
  localparam int      PHASES = 4;
  localparam int      REPORTED = 20;       // fault lines printed, at most

  // Periods of each burst, and capture pulses after each burst but the last
  localparam int BURSTS = 4;
  localparam int PERIODS  [BURSTS] = '{4, 3, 5, 1};
  localparam int CAPTURES [BURSTS] = '{1, 3, 2, 0};

  // CLOCKS AND RESETS
  // The core clock is driven pulse by pulse, so that it can stop low.
  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic scan_mode    = 1'b0;
  logic scan_en      = 1'b0;
  wire  scan_phase;

  initial begin
    #0.37;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  iq_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(8'h00),
    .scan_out(),
    .scan_phase(scan_phase)
  );

  wire [SLICES-1:0] slice_clk = dut.u_test.slice_clk;

  // RECORD
  bit      shifting = 1'b0;
  int      core_edge = -1;        // rising core edges in this segment, less one
  realtime core_change = 0.0;     // time of the last core clock change
  int      rises [SLICES];
  int      rise_edges [SLICES][$];
  int      mark_edges [$];
  int      faults = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORTED) $display("SHIFT MODES FAIL %s", text);
  endfunction

  for (genvar k = 0; k < SLICES; k++) begin : g_watch
    always @(slice_clk[k]) begin
      if ($realtime != core_change) begin
        fault($sformatf("slice %0d: %s at %0.4f ns without a core edge (scan_mode %b)", k,
                        slice_clk[k] === 1'b1 ? "rose" : slice_clk[k] === 1'b0 ? "fell" : "went unknown",
                        $realtime, scan_mode));
      end
      if (slice_clk[k] === 1'b1) begin
        rises[k]++;
        rise_edges[k].push_back(core_edge);
      end
    end
  end

  always @(scan_phase) begin
    if (shifting) mark_edges.push_back(core_edge);
  end

  // STEPS
  task automatic start_segment();
    core_edge = -1;
    foreach (rises[k]) begin
      rises[k] = 0;
      rise_edges[k].delete();
    end
    mark_edges.delete();
  endtask

  task automatic expect_follow();
    foreach (rises[k]) begin
      if (slice_clk[k] !== clk_core) begin
        fault($sformatf("slice %0d: %b while clk_core is %b in functional mode at %0.4f ns", k, slice_clk[k],
                        clk_core, $realtime));
      end
    end
  endtask

  // Ends low, a quarter period after the falling edge
  task automatic core_cycle();
    core_edge++;
    core_change = $realtime;
    clk_core = 1'b1;
    #(QUARTER);
    if (!shifting) expect_follow();
    #(QUARTER);
    core_change = $realtime;
    clk_core = 1'b0;
    #(QUARTER);
    if (!shifting) expect_follow();
    #(QUARTER);
  endtask

  // Only while clk_core is low and the phases are at rest
  task automatic set_mode(bit shift);
    #(4 * QUARTER);
    scan_mode = shift;
    shifting = shift;
    #(4 * QUARTER);
  endtask

  task automatic functional(string name, int cycles);
    start_segment();
    repeat (cycles) core_cycle();
    foreach (rises[k]) begin
      if (rises[k] != cycles) begin
        fault($sformatf("%s: slice %0d rose %0d times in %0d core cycles", name, k, rises[k], cycles));
      end
    end
  endtask

  // Slice k rises at core edge PHASES*p + k%PHASES of each period p, and scan_phase at every E0.
  task automatic burst(int number, int periods);
    start_segment();
    scan_en = 1'b1;
    repeat (PHASES * periods) core_cycle();
    scan_en = 1'b0;
    repeat (2) core_cycle();
    if (slice_clk !== '0) begin
      fault($sformatf("burst %0d: slice clocks %b two core edges after the last E3", number, slice_clk));
    end
    core_cycle();

    foreach (rises[k]) begin
      if (rises[k] != periods) begin
        fault($sformatf("burst %0d: slice %0d got %0d rising edges, not %0d", number, k, rises[k], periods));
        continue;
      end
      for (int p = 0; p < periods; p++) begin
        if (rise_edges[k][p] != PHASES * p + k % PHASES) begin
          fault($sformatf("burst %0d: slice %0d rose at core edge %0d, not %0d", number, k, rise_edges[k][p],
                          PHASES * p + k % PHASES));
        end
      end
    end
    if (mark_edges.size() != periods) begin
      fault($sformatf("burst %0d: scan_phase toggled %0d times in %0d periods", number, mark_edges.size(), periods));
    end else begin
      foreach (mark_edges[p]) begin
        if (mark_edges[p] != PHASES * p) begin
          fault($sformatf("burst %0d: scan_phase toggled at core edge %0d, not %0d", number, mark_edges[p],
                          PHASES * p));
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    automatic int captures = 0;
    automatic string lengths = "";

    functional("reset", 12);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    functional("functional", 8);

    for (int number = 0; number < BURSTS; number++) begin
      set_mode(1'b1);
      burst(number, PERIODS[number]);

      // clk_core stays low across each change of scan_mode
      #(8 * QUARTER);
      set_mode(1'b0);
      if (CAPTURES[number] != 0) begin
        functional($sformatf("capture after burst %0d", number), CAPTURES[number]);
        captures += CAPTURES[number];
      end
    end
    functional("functional after shift", 8);

    if (faults != 0) begin
      $display("SHIFT MODES FAIL: %0d faults in %0d bursts", faults, BURSTS);
      $fatal(1, "shift modes check failed");
    end
    foreach (PERIODS[number]) lengths = {lengths, $sformatf(" %0d", PERIODS[number])};
    $display("SHIFT MODES PASS: bursts of%s periods, %0d capture pulses", lengths, captures);
    $finish;
  end

  // A stalled run is a failure, not a pass.
  initial begin
    #5000;
    $display("SHIFT MODES FAIL: time-out");
    $fatal(1, "shift modes check timed out");
  end

endmodule
