`timescale 1ns/1ps

// Shift clocks, scan enables and the fabric clock of the top across bursts, captures and mode changes.
module shift_modes_tb;

  localparam realtime QUARTER = 0.3125;    // a quarter of the 800 MHz core period
  localparam realtime FABRIC_HALF = 1.0;   // half of the 500 MHz fabric period
  localparam realtime FABRIC_GAP = 0.4;    // from a change of scan_mode to the nearest clk_fabric edge
  localparam realtime PULSE = 0.05;        // scan_mode pulse in func mode
  localparam realtime LOOK = 0.001;        // after an edge, for what follows it in the same step
  localparam int      SLICES = 8;
  localparam int      PHASES = 4;
  localparam int      START = 2;           // core edges from the first that samples scan_en high to E0
  localparam int      SETTLE = 2;          // core edges that a scan-enable pin is held before it is used
  localparam int      REPORTED = 20;       // fault lines printed of each kind, at most
  localparam int      RTL_LOAD = 16;       // load periods when no chain report is given
  localparam int      FABRIC_PERIODS = 2;  // periods of each burst with clk_fabric stopped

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

  // clk_fabric runs free until the fabric cases drive it by hand.
  bit fabric_free = 1'b1;

  initial begin
    #0.37;
    forever begin
      if (fabric_free) clk_fabric = ~clk_fabric;
      #(FABRIC_HALF);
    end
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
  // The final netlist is flat, so the slice clocks and scan enables are taken
  // at the slices' pins, the core reset at its register's inverted output and
  // the fabric clock at the output of the fabric mux's AND-OR cell.
  wire [SLICES-1:0] slice_enable = {dut.u_slice7.scan_en, dut.u_slice6.scan_en, dut.u_slice5.scan_en,
                                    dut.u_slice4.scan_en, dut.u_slice3.scan_en, dut.u_slice2.scan_en,
                                    dut.u_slice1.scan_en, dut.u_slice0.scan_en};
`ifdef SHIFT_MODES_NETLIST
  wire [SLICES-1:0] slice_clk = {dut.u_slice7.clk, dut.u_slice6.clk, dut.u_slice5.clk, dut.u_slice4.clk,
                                 dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk};
  wire              core_reset = ~dut.\u_test.core_reset$_DFF_P_ .QN;
  wire              fabric_clock = dut.\u_test.u_clock_mux_fabric.u_mux .Y;
`else
  wire [SLICES-1:0] slice_clk = dut.u_test.slice_clk;
  wire              core_reset = dut.u_test.core_reset;
  wire              fabric_clock = dut.u_test.fabric_clk;
`endif

  // RECORD
  bit      shifting = 1'b0;
  bit      marking = 1'b0;        // scan_phase is judged from the end of the reset on
  bit      shifted = 1'b0;        // a burst has run, so functional edges are captures
  int      core_edge = -1;        // rising core edges in this segment, less one
  int      edge_count = 0;        // rising core edges from the start
  int      segment_base = 0;      // edge_count before the segment's first edge
  realtime core_change = 0.0;     // time of the last core clock change
  realtime time_limit = 0.0;
  string   segment = "reset";
  int      rises [SLICES];
  int      rise_edges [SLICES][$];
  bit      rose [SLICES];         // at the current core edge
  int      enable_change [SLICES] = '{default: 0};
  int      mode_change = 0;
  int      mark_edges [$];
  int      fabric_edges [$];
  int      fabric_rises = 0;      // of clk_fabric
  int      fabric_passed = 0;     // of the fabric clock
  realtime fabric_rise_time = -1.0;
  realtime fabric_passed_time = -1.0;
  bit      unknown = 1'b0;        // scan_phase was unknown in this segment
  int      faults = 0;
  int      reported [string];     // faults of each kind
  string   first_faults [$];
  int      cleared = 0;
  int      toggled = 0;
  int      fabric_cases = 0;

  // The first fault of each kind is repeated at the end, where the log's
  // tail shows it.
  function automatic void fault(string kind, string text);
    faults++;
    if (!reported.exists(kind)) begin
      reported[kind] = 0;
      first_faults.push_back(text);
    end
    reported[kind]++;
    if (reported[kind] <= REPORTED) $display("SHIFT MODES FAIL %s", text);
  endfunction

  // Edge numbers in fault lines count from the segment's first edge, so the
  // last edge before it is -1.
  function automatic int relative(int edge_number);
    return edge_number - segment_base - 1;
  endfunction

  // A change is counted at the core edge at or before it.
  for (genvar k = 0; k < SLICES; k++) begin : g_watch
    always @(slice_clk[k]) begin
      if ($realtime != core_change) begin
        fault("clock", $sformatf("slice %0d: %s at %0.4f ns without a core edge (scan_mode %b)", k,
                                 slice_clk[k] === 1'b1 ? "rose" : slice_clk[k] === 1'b0 ? "fell" : "went unknown",
                                 $realtime, scan_mode));
      end
      if (slice_clk[k] === 1'b1) begin
        rises[k]++;
        rise_edges[k].push_back(core_edge);
        rose[k] = 1'b1;
      end
    end

    always @(slice_enable[k]) enable_change[k] = edge_count;
  end

  always @(scan_mode) mode_change = edge_count;

  always @(scan_phase) begin
    if (shifting) mark_edges.push_back(core_edge);
  end

  // FABRIC CLOCK WATCH
  // In func mode every rising edge of clk_fabric passes the mux and no other
  // edge does. In shift mode the fabric clock rises with phase 0 alone.
  always @(posedge clk_fabric) begin
    fabric_rises++;
    fabric_rise_time = $realtime;
    #(LOOK);
    if (marking && !shifting && fabric_passed_time != fabric_rise_time) begin
      fault("fabric", $sformatf("%s: the rising edge of clk_fabric at %0.4f ns did not reach the fabric clock",
                                segment, fabric_rise_time));
    end
  end

  always @(posedge fabric_clock) begin
    fabric_passed++;
    fabric_passed_time = $realtime;
    if (shifting) begin
      if ($realtime != core_change) begin
        fault("fabric", $sformatf("%s: fabric clock rose at %0.4f ns without a core edge", segment, $realtime));
      end
      fabric_edges.push_back(core_edge);
    end else begin
      #(LOOK);
      if (marking && fabric_rise_time != fabric_passed_time) begin
        fault("fabric", $sformatf("%s: fabric clock rose at %0.4f ns without a rising edge of clk_fabric",
                                  segment, fabric_passed_time));
      end
    end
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
    segment_base = edge_count;
    foreach (rises[k]) begin
      rises[k] = 0;
      rise_edges[k].delete();
    end
    mark_edges.delete();
    fabric_edges.delete();
    unknown = 1'b0;
  endtask

  task automatic expect_follow();
    foreach (rises[k]) begin
      if (slice_clk[k] !== clk_core) begin
        fault("follow", $sformatf("slice %0d: %b while clk_core is %b in functional mode at %0.4f ns", k,
                                  slice_clk[k], clk_core, $realtime));
      end
    end
  endtask

  // In functional mode the registered core reset clears scan_phase at the
  // edge, and otherwise scan_phase toggles. After a burst the register holds
  // chain data, so a capture edge may clear it.
  task automatic expect_mark(logic previous, logic reset);
    if ($isunknown(reset)) begin
      fault("mark", $sformatf("%s: core_reset is %b at core edge %0d, so the chains were not loaded", segment, reset,
                              core_edge));
    end else if (reset && scan_phase !== 1'b0) begin
      fault("mark", $sformatf("%s: scan_phase is %b after core edge %0d with core_reset 1, not cleared", segment,
                              scan_phase, core_edge));
    end else if (!reset && scan_phase !== ~previous) begin
      fault("mark", $sformatf("%s: scan_phase went from %b to %b at core edge %0d with core_reset 0, not toggled",
                              segment, previous, scan_phase, core_edge));
    end
    if (shifted && reset === 1'b1) cleared++;
    if (shifted && reset === 1'b0) toggled++;
  endtask

  // The scan-enable tree is timed over two core cycles, so each slice's pin
  // must have settled two core edges before every shift edge of the slice and
  // every functional edge. The functional constraints' data checks on the
  // clock muxes likewise assume that no shift edge comes within two core
  // edges of a change of scan_mode.
  task automatic expect_enables();
    foreach (rose[k]) begin
      if (shifting && rose[k]) begin
        if (slice_enable[k] !== 1'b1 || enable_change[k] > edge_count - SETTLE) begin
          fault("enable", $sformatf("%s: slice %0d rose at core edge %0d with scan_en %b, last changed at core edge %0d",
                                    segment, k, core_edge, slice_enable[k], relative(enable_change[k])));
        end
        if (mode_change > edge_count - SETTLE - 1) begin
          fault("mode", $sformatf("%s: slice %0d rose at core edge %0d, within two core edges of a change of scan_mode at core edge %0d",
                                  segment, k, core_edge, relative(mode_change)));
        end
      end
      if (!shifting && marking && (slice_enable[k] !== 1'b0 || enable_change[k] > edge_count - SETTLE)) begin
        fault("capture", $sformatf("%s: slice %0d has scan_en %b at functional core edge %0d, last changed at core edge %0d",
                                   segment, k, slice_enable[k], core_edge, relative(enable_change[k])));
      end
    end
  endtask

  // Starts low, a quarter period before the rising edge, so that inputs set
  // before the call are set up for the edge. Ends low, a quarter period after
  // the falling edge.
  task automatic core_cycle();
    logic mark_before;
    logic reset_before;
    #(QUARTER);
    mark_before = scan_phase;
    reset_before = core_reset;
    core_edge++;
    edge_count++;
    rose = '{default: 1'b0};
    core_change = $realtime;
    clk_core = 1'b1;
    #(QUARTER);
    if (!shifting) expect_follow();
    if (marking && !shifting) expect_mark(mark_before, reset_before);
    if (marking && shifting && $isunknown(scan_phase) && !unknown) begin
      unknown = 1'b1;
      fault("mark", $sformatf("%s: scan_phase is %b after core edge %0d", segment, scan_phase, core_edge));
    end
    #(QUARTER);
    core_change = $realtime;
    clk_core = 1'b0;
    #(QUARTER);
    if (!shifting) expect_follow();
    expect_enables();
  endtask

  // Only while clk_core is low and the phases are at rest. A free-running
  // clk_fabric is met half way through its high phase, so that none of its
  // edges comes within 400 ps of the change.
  task automatic set_mode(bit shift);
    #(4 * QUARTER);
    if (fabric_free) begin
      @(posedge clk_fabric);
      #(FABRIC_HALF / 2);
    end
    scan_mode = shift;
    shifting = shift;
    #(4 * QUARTER);
  endtask

  task automatic functional(string name, int cycles);
    start_segment(name);
    repeat (cycles) core_cycle();
    foreach (rises[k]) begin
      if (rises[k] != cycles) begin
        fault("burst", $sformatf("%s: slice %0d rose %0d times in %0d core cycles", name, k, rises[k], cycles));
      end
    end
  endtask

  // scan_en is first sampled high at core edge 0 of the segment, and E0 of
  // period p is core edge START + PHASES*p. Slice k rises at E0 + k%PHASES,
  // and scan_phase and the fabric clock at E0. scan_en falls before the edge
  // after the last E3, so it is 0 at the last two edges before scan_mode falls.
  task automatic burst(int number, int periods);
    start_segment($sformatf("burst %0d", number));
    scan_en = 1'b1;
    repeat (START + PHASES * periods) core_cycle();
    scan_en = 1'b0;
    repeat (2) core_cycle();
    if (slice_clk !== '0) begin
      fault("burst", $sformatf("burst %0d: slice clocks %b two core edges after the last E3", number, slice_clk));
    end
    core_cycle();
    shifted = 1'b1;

    foreach (rises[k]) begin
      if (rises[k] != periods) begin
        fault("burst", $sformatf("burst %0d: slice %0d got %0d rising edges, not %0d", number, k, rises[k], periods));
        continue;
      end
      for (int p = 0; p < periods; p++) begin
        if (rise_edges[k][p] != START + PHASES * p + k % PHASES) begin
          fault("burst", $sformatf("burst %0d: slice %0d rose at core edge %0d, not %0d", number, k, rise_edges[k][p],
                                   START + PHASES * p + k % PHASES));
        end
      end
    end
    if (mark_edges.size() != periods) begin
      fault("burst", $sformatf("burst %0d: scan_phase toggled %0d times in %0d periods", number, mark_edges.size(),
                               periods));
    end else begin
      foreach (mark_edges[p]) begin
        if (mark_edges[p] != START + PHASES * p) begin
          fault("burst", $sformatf("burst %0d: scan_phase toggled at core edge %0d, not %0d", number, mark_edges[p],
                                   START + PHASES * p));
        end
      end
    end
    if (fabric_edges.size() != periods) begin
      fault("fabric", $sformatf("burst %0d: fabric clock rose %0d times in %0d periods", number, fabric_edges.size(),
                                periods));
    end else begin
      foreach (fabric_edges[p]) begin
        if (fabric_edges[p] != START + PHASES * p) begin
          fault("fabric", $sformatf("burst %0d: fabric clock rose at core edge %0d, not %0d", number, fabric_edges[p],
                                    START + PHASES * p));
        end
      end
    end
  endtask

  // FABRIC CLOCK CASES
  // clk_fabric is driven by hand here, and none of its edges comes within
  // 400 ps of a change of scan_mode.
  task automatic fabric_hold(logic level);
    fabric_free = 1'b0;
    #(FABRIC_HALF);
    clk_fabric = level;
    #(FABRIC_HALF);
  endtask

  task automatic fabric_cycles(int cycles);
    repeat (cycles) begin
      clk_fabric = 1'b1;
      #(FABRIC_HALF);
      clk_fabric = 1'b0;
      #(FABRIC_HALF);
    end
  endtask

  function automatic void expect_passed(int sent, int passed);
    if (passed != sent) begin
      fault("fabric", $sformatf("%s: %0d rising edges of clk_fabric gave %0d of the fabric clock", segment, sent,
                                passed));
    end
  endfunction

  // A pulse of scan_mode in func mode, with clk_core low and the phases at rest
  task automatic mode_pulse(logic level);
    int sent;
    int passed;
    start_segment($sformatf("scan_mode pulse with clk_fabric %s", level ? "high" : "low"));
    fabric_hold(1'b0);
    sent = fabric_rises;
    passed = fabric_passed;
    fabric_cycles(1);
    clk_fabric = level;
    #(FABRIC_GAP);
    scan_mode = 1'b1;
    #(PULSE);
    scan_mode = 1'b0;
    #(FABRIC_GAP);
    clk_fabric = 1'b0;
    #(FABRIC_HALF);
    fabric_cycles(3);
    expect_passed(fabric_rises - sent, fabric_passed - passed);
    fabric_cases++;
  endtask

  // A short burst with clk_fabric stopped at the given level from before
  // scan_mode rises until after it falls, and then a restart from that level
  task automatic fabric_stopped(int number, logic level);
    int sent;
    int passed;
    fabric_hold(level);
    set_mode(1'b1);
    burst(number, FABRIC_PERIODS);
    #(8 * QUARTER);
    sent = fabric_rises;
    passed = fabric_passed;
    set_mode(1'b0);
    start_segment($sformatf("restart of clk_fabric from %s after burst %0d", level ? "high" : "low", number));
    if (level) begin
      clk_fabric = 1'b0;
      #(FABRIC_HALF);
      if (fabric_passed != passed || fabric_clock !== 1'b0) begin
        fault("fabric", $sformatf("%s: fabric clock rose %0d times and is %b before clk_fabric rose again", segment,
                                  fabric_passed - passed, fabric_clock));
      end
    end
    fabric_cycles(3);
    expect_passed(fabric_rises - sent, fabric_passed - passed);
    fabric_cases++;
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
    time_limit = 8 * 4 * QUARTER * (PHASES * (total + 2 * FABRIC_PERIODS) + 400);

    functional("reset", 12);
    if (scan_phase !== 1'b0) fault("mark", $sformatf("reset: scan_phase is %b after the core reset", scan_phase));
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

    mode_pulse(1'b0);
    mode_pulse(1'b1);
    functional("functional after the pulses", 4);
    for (int stop = 0; stop < 2; stop++) begin
      scan_in = stop ? 8'hcc : 8'h33;
      fabric_stopped(BURSTS + stop, stop[0]);
      functional($sformatf("capture after burst %0d", BURSTS + stop), 2);
      captures += 2;
    end
    fabric_free = 1'b1;
    functional("functional after the fabric cases", 8);

    if (faults != 0) begin
      $display("SHIFT MODES FAIL: %0d faults in %0d bursts, the first of each kind:", faults, BURSTS + 2);
      foreach (first_faults[i]) $display("SHIFT MODES FAIL %s", first_faults[i]);
      $fatal(1, "shift modes check failed");
    end
    foreach (periods[number]) lengths = {lengths, $sformatf(" %0d", periods[number])};
    $display("SHIFT MODES PASS: bursts of%s and %0d %0d periods, %0d capture pulses, scan_phase cleared at %0d and toggled at %0d functional edges after a burst, %0d fabric clock cases",
             lengths, FABRIC_PERIODS, FABRIC_PERIODS, captures, cleared, toggled, fabric_cases);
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
