`timescale 1ns/1ps

// Slice clocks and scan_phase of the top across shift bursts, capture cycles and mode changes.
module shift_modes_tb;

  localparam realtime QUARTER = 0.3125;  // a quarter of the 800 MHz core period
  localparam int      SLICES = 8;
  localparam int      PHASES = 4;
  localparam int      REPORTED = 20;       // fault lines printed, at most
  localparam int      RTL_LOAD = 16;       // load periods when no chain report is given

  // Periods of each burst (0 for a load as long as the longest chain), the
  // value held on every scan_in during it, and the capture pulses after it.
  // The two loads fill the chains with opposite values, so the registered
  // core reset holds 1 after one of them and 0 after the other.
  localparam int         BURSTS = 6;
  localparam int         PERIODS  [BURSTS] = '{0, 4, 3, 5, 0, 1};
  localparam logic [7:0] FILLS    [BURSTS] = '{8'h00, 8'h55, 8'haa, 8'h55, 8'hff, 8'haa};
  localparam int         CAPTURES [BURSTS] = '{3, 1, 3, 2, 3, 0};

  // CLOCKS AND RESETS
  // The core clock is driven pulse by pulse, so that it can stop low.
  logic       clk_core     = 1'b0;
  logic       clk_fabric   = 1'b0;
  logic       rst_core_n   = 1'b0;
  logic       rst_fabric_n = 1'b0;
  logic       scan_mode    = 1'b0;
  logic       scan_en      = 1'b0;
  logic [7:0] scan_in      = 8'h00;
  wire        scan_phase;

  initial begin
    #0.37;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  // Functional inputs are held idle, as a tester holds them, so that a
  // capture loads known values into the chains.
  iq_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(),
    .scan_phase(scan_phase),
    .disp_valid(6'b0),
    .disp_class(18'b0),
    .disp_dst_valid(6'b0),
    .disp_dst(54'b0),
    .disp_src0(54'b0),
    .disp_src1(54'b0),
    .disp_src0_ready(6'b0),
    .disp_src1_ready(6'b0),
    .disp_payload(192'b0),
    .disp_credit_alu(),
    .disp_credit_load(),
    .disp_credit_store(),
    .disp_credit_complex(),
    .disp_done_valid(),
    .disp_done_tag(),
    .iss_valid(),
    .iss_class(),
    .iss_dst_valid(),
    .iss_dst(),
    .iss_src0(),
    .iss_src1(),
    .iss_payload(),
    .iss_vec(),
    .iss_slot(),
    .ld_valid(2'b0),
    .ld_hit(2'b0),
    .ld_miss_id(6'b0),
    .ld_fill_valid(1'b0),
    .ld_fill_id(3'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'b0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'b0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata()
  );

  // PROBES
  // The final netlist is flat, so the slice clocks are taken at the slices'
  // pins and the core reset at its register's inverted output.
`ifdef SHIFT_MODES_NETLIST
  wire [SLICES-1:0] slice_clk = {dut.u_slice7.clk, dut.u_slice6.clk, dut.u_slice5.clk, dut.u_slice4.clk,
                                 dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk};
  wire              core_reset = ~dut.\u_test.core_reset$_DFF_P_ .QN;
`else
  wire [SLICES-1:0] slice_clk = dut.u_test.slice_clk;
  wire              core_reset = dut.u_test.core_reset;
`endif

  // RECORD
  bit      shifting = 1'b0;
  bit      marking = 1'b0;        // scan_phase is judged from the end of the reset on
  bit      shifted = 1'b0;        // a burst has run, so functional edges are captures
  int      core_edge = -1;        // rising core edges in this segment, less one
  realtime core_change = 0.0;     // time of the last core clock change
  realtime time_limit = 0.0;
  string   segment = "reset";
  int      rises [SLICES];
  int      rise_edges [SLICES][$];
  int      mark_edges [$];
  bit      unknown = 1'b0;        // scan_phase was unknown in this segment
  int      faults = 0;
  int      cleared = 0;
  int      toggled = 0;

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

  // Longest chain in the report that the chain trace wrote
  function automatic int load_periods();
    string path;
    int file;
    int chain;
    int length;
    int inversions;
    int longest = 0;
    if (!$value$plusargs("chains=%s", path)) begin
`ifdef SHIFT_MODES_NETLIST
      $fatal(1, "SHIFT MODES FAIL: no +chains=FILE for the netlist");
`endif
      return RTL_LOAD;
    end
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SHIFT MODES FAIL: cannot open %s", path);
    while ($fscanf(file, "chain %d length %d inversions %d\n", chain, length, inversions) == 3) begin
      if (length > longest) longest = length;
    end
    $fclose(file);
    if (longest == 0) $fatal(1, "SHIFT MODES FAIL: no chain length in %s", path);
    return longest;
  endfunction

  // STEPS
  task automatic start_segment(string name);
    segment = name;
    core_edge = -1;
    foreach (rises[k]) begin
      rises[k] = 0;
      rise_edges[k].delete();
    end
    mark_edges.delete();
    unknown = 1'b0;
  endtask

  task automatic expect_follow();
    foreach (rises[k]) begin
      if (slice_clk[k] !== clk_core) begin
        fault($sformatf("slice %0d: %b while clk_core is %b in functional mode at %0.4f ns", k, slice_clk[k],
                        clk_core, $realtime));
      end
    end
  endtask

  // In functional mode the registered core reset clears scan_phase at the
  // edge, and otherwise scan_phase toggles. After a burst the register holds
  // chain data, so a capture edge may clear it.
  task automatic expect_mark(logic previous, logic reset);
    if ($isunknown(reset)) begin
      fault($sformatf("%s: core_reset is %b at core edge %0d, so the chains were not loaded", segment, reset,
                      core_edge));
    end else if (reset && scan_phase !== 1'b0) begin
      fault($sformatf("%s: scan_phase is %b after core edge %0d with core_reset 1, not cleared", segment,
                      scan_phase, core_edge));
    end else if (!reset && scan_phase !== ~previous) begin
      fault($sformatf("%s: scan_phase went from %b to %b at core edge %0d with core_reset 0, not toggled",
                      segment, previous, scan_phase, core_edge));
    end
    if (shifted && reset === 1'b1) cleared++;
    if (shifted && reset === 1'b0) toggled++;
  endtask

  // Ends low, a quarter period after the falling edge
  task automatic core_cycle();
    logic mark_before = scan_phase;
    logic reset_before = core_reset;
    core_edge++;
    core_change = $realtime;
    clk_core = 1'b1;
    #(QUARTER);
    if (!shifting) expect_follow();
    if (marking && !shifting) expect_mark(mark_before, reset_before);
    if (marking && shifting && $isunknown(scan_phase) && !unknown) begin
      unknown = 1'b1;
      fault($sformatf("%s: scan_phase is %b after core edge %0d", segment, scan_phase, core_edge));
    end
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
    start_segment(name);
    repeat (cycles) core_cycle();
    foreach (rises[k]) begin
      if (rises[k] != cycles) begin
        fault($sformatf("%s: slice %0d rose %0d times in %0d core cycles", name, k, rises[k], cycles));
      end
    end
  endtask

  // Slice k rises at core edge PHASES*p + k%PHASES of each period p, and scan_phase at every E0.
  task automatic burst(int number, int periods);
    start_segment($sformatf("burst %0d", number));
    scan_en = 1'b1;
    repeat (PHASES * periods) core_cycle();
    scan_en = 1'b0;
    repeat (2) core_cycle();
    if (slice_clk !== '0) begin
      fault($sformatf("burst %0d: slice clocks %b two core edges after the last E3", number, slice_clk));
    end
    core_cycle();
    shifted = 1'b1;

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
    automatic int load = load_periods();
    automatic int periods [BURSTS];
    automatic int total = 0;
    automatic int captures = 0;
    automatic string lengths = "";

    foreach (PERIODS[number]) begin
      periods[number] = PERIODS[number] != 0 ? PERIODS[number] : load;
      total += periods[number];
    end
    time_limit = 8 * 4 * QUARTER * (PHASES * total + 200);

    functional("reset", 12);
    if (scan_phase !== 1'b0) fault($sformatf("reset: scan_phase is %b after the core reset", scan_phase));
    marking = 1'b1;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    functional("functional", 8);

    for (int number = 0; number < BURSTS; number++) begin
      scan_in = FILLS[number];
      set_mode(1'b1);
      burst(number, periods[number]);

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
    foreach (periods[number]) lengths = {lengths, $sformatf(" %0d", periods[number])};
    $display("SHIFT MODES PASS: bursts of%s periods, %0d capture pulses, scan_phase cleared at %0d and toggled at %0d functional edges after a burst",
             lengths, captures, cleared, toggled);
    $finish;
  end

  // A stalled run is a failure, not a pass.
  initial begin
    wait (time_limit > 0.0);
    while ($realtime < time_limit) #100;
    $display("SHIFT MODES FAIL: time-out");
    $fatal(1, "shift modes check timed out");
  end

endmodule
