`timescale 1ns/1ps

// Scan shift of a pseudo-random pattern through every chain of a netlist, at either level.
package shift_tb_pkg;

  localparam int CHAINS = 8;
  localparam int COMPARED = 256;        // shifts compared after the longest chain has filled

  int lengths    [CHAINS];
  int inversions [CHAINS];
  bit sent       [CHAINS][$];
  logic seen     [CHAINS][$];
  int failures = 0;

  // Expected lengths and inversions, as the chain trace wrote them
  function automatic void read_chains();
    string path;
    int file;
    int chain;
    int length;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SHIFT FAIL: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SHIFT FAIL: cannot open %s", path);
    foreach (lengths[j]) lengths[j] = -1;
    while ($fscanf(file, "chain %d length %d inversions %d\n", chain, length, inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || length <= 0) $fatal(1, "SHIFT FAIL: bad line for chain %0d in %s", chain, path);
      lengths[chain] = length;
      inversions[chain] = inverted;
    end
    $fclose(file);
    foreach (lengths[j]) begin
      if (lengths[j] < 0) $fatal(1, "SHIFT FAIL: no length for chain %0d in %s", j, path);
    end
  endfunction

  function automatic int shifts();
    int longest = 0;
    foreach (lengths[j]) if (lengths[j] > longest) longest = lengths[j];
    return longest + COMPARED;
  endfunction

  // One 32-bit xorshift state a chain, so that no chain's pattern is another's
  function automatic logic [31:0] next_state(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Where the pattern comes out, for the report of a failed chain
  function automatic string found_at(int chain);
    for (int delay = 1; delay + 64 <= seen[chain].size(); delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit same = 1'b1;
        for (int shift = delay; shift < seen[chain].size() && same; shift++) begin
          same = seen[chain][shift] === (sent[chain][shift - delay] ^ flip[0]);
        end
        if (same) return $sformatf("it comes out after %0d shifts%s", delay, flip ? ", inverted" : "");
      end
    end
    return "it never comes out";
  endfunction

  function automatic void judge(string level);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = lengths[chain];
      bit flip = inversions[chain] % 2;
      int wrong = 0;
      for (int shift = length; shift < seen[chain].size(); shift++) begin
        if (seen[chain][shift] !== (sent[chain][shift - length] ^ flip)) wrong++;
      end
      if (seen[chain].size() - length < COMPARED) wrong++;
      if (wrong != 0) begin
        failures++;
        $display("SHIFT FAIL %s chain %0d: %0d of %0d bits wrong for length %0d%s; %s", level, chain, wrong,
                 seen[chain].size() - length, length, flip ? " inverted" : "", found_at(chain));
      end else begin
        $display("SHIFT chain %0d: %0d bits out after %0d shifts%s", chain,
                 seen[chain].size() - length, length, flip ? ", inverted" : "");
      end
    end
    if (failures != 0) $error("SHIFT FAIL %s: %0d of %0d chains", level, failures, CHAINS);
    else $display("SHIFT PASS %s: %0d chains", level, CHAINS);
  endfunction

endpackage

// SLICE
// The slice is clocked directly at the shift rate, with scan_en high.
module shift_slice_tb;
  import shift_tb_pkg::*;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  iq_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #2.5 clk = ~clk;

  initial begin
    logic [31:0] state [CHAINS];
    int total;
    read_chains();
    total = shifts();
    foreach (state[j]) state[j] = 32'h1234_5678 + 32'h0101_0101 * (j + 1);

    // Sample the output and drive the next bit half a cycle from each edge.
    for (int shift = 0; shift < total; shift++) begin
      @(negedge clk);
      for (int j = 0; j < CHAINS; j++) begin
        seen[j].push_back(scan_out[j]);
        state[j] = next_state(state[j]);
        sent[j].push_back(state[j][0]);
        scan_in[j] = state[j][0];
      end
    end
    judge("slice");
    $finish;
  end

endmodule

// TOP
// Only the top's ports are used. A burst starts at the second core edge after
// the first that samples scan_en high, and E0 is found from scan_phase,
// sampled half a core cycle after each rising edge. The pattern is paused
// once, after an E3, and a shift counts only when a period runs.
module shift_top_tb;
  import shift_tb_pkg::*;

  logic       clk_core = 1'b0;
  logic       clk_fabric = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_fabric_n = 1'b0;
  logic       scan_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        scan_phase;

  iq_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_phase(scan_phase)
  );

  localparam int      PHASES = 4;            // core cycles a shift period
  localparam int      REST = 6;              // core cycles of the pause, phases at rest
  localparam int      SEARCH = 2 * PHASES;   // core cycles to wait for an E0
  localparam realtime MODE_DELAY = 0.2;      // from a falling core edge to the change of scan_mode

  always #0.625 clk_core = ~clk_core;

  // clk_fabric rises at 1.8 ns and every 2 ns after, so its nearest rising
  // edge comes 600 ps after the change of scan_mode.
  initial begin
    #0.8;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  logic last_mark;

  // Returns half a core cycle after E0
  task automatic next_e0();
    for (int cycle = 0; cycle < SEARCH; cycle++) begin
      @(negedge clk_core);
      if ($isunknown(scan_phase)) $fatal(1, "SHIFT FAIL top: scan_phase is unknown at %0t", $time);
      if (scan_phase != last_mark) begin
        last_mark = scan_phase;
        return;
      end
    end
    $fatal(1, "SHIFT FAIL top: no E0 on scan_phase in %0d core cycles", SEARCH);
  endtask

  initial begin
    logic [31:0] state [CHAINS];
    int total;
    read_chains();
    total = shifts();
    foreach (state[j]) state[j] = 32'h1234_5678 + 32'h0101_0101 * (j + 1);

    // core reset in func mode brings the phases to rest
    repeat (12) @(negedge clk_core);

    // shift mode, then scan_en a cycle later, with the first bit ready for the first E0
    last_mark = scan_phase;
    #(MODE_DELAY);
    scan_mode = 1'b1;
    @(negedge clk_core);
    scan_en = 1'b1;
    for (int j = 0; j < CHAINS; j++) begin
      state[j] = next_state(state[j]);
      sent[j].push_back(state[j][0]);
      scan_in[j] = state[j][0];
    end

    for (int shift = 0; shift < total; shift++) begin
      next_e0();
      if (shift == 0) begin
        rst_core_n = 1'b1;
        rst_fabric_n = 1'b1;
      end

      // bit for the next E0
      for (int j = 0; j < CHAINS; j++) begin
        state[j] = next_state(state[j]);
        sent[j].push_back(state[j][0]);
        scan_in[j] = state[j][0];
      end

      // scan_out holds the previous period's last shift from E1 to E3
      repeat (2) @(negedge clk_core);
      for (int j = 0; j < CHAINS; j++) seen[j].push_back(scan_out[j]);

      // One pause in mid-pattern: scan_en falls after E3 and the phases come to rest.
      @(negedge clk_core);
      if (shift == total / 2) begin
        scan_en = 1'b0;
        repeat (REST) begin
          @(negedge clk_core);
          if (scan_phase !== last_mark) $fatal(1, "SHIFT FAIL top: scan_phase toggled during the pause");
        end
        scan_en = 1'b1;
      end
    end
    judge("top");
    $finish;
  end

endmodule
