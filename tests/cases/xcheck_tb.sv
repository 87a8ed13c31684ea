`timescale 1ns/1ps

// Four-state check that no control output of iq_top is unknown once reset has acted.
module xcheck_tb;

  // CLOCKS AND RESETS
  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_fabric_n = 1'b0;

  always #0.625 clk_core = ~clk_core;

  // The fabric clock starts away from the core edges because the two are asynchronous
  initial begin
    #0.37;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  // DUT PORTS
  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [7:0]   scan_in   = '0;
  wire  [7:0]   scan_out;
  wire          scan_phase;

  logic [5:0]   disp_valid      = '0;
  logic [17:0]  disp_class      = '0;
  logic [5:0]   disp_dst_valid  = '1;
  logic [53:0]  disp_dst        = '0;
  logic [53:0]  disp_src0       = '0;
  logic [53:0]  disp_src1       = '0;
  logic [5:0]   disp_src0_ready = '0;
  logic [5:0]   disp_src1_ready = '0;
  logic [191:0] disp_payload    = '0;
  wire  [7:0]   disp_credit_alu;
  wire  [7:0]   disp_credit_load;
  wire  [7:0]   disp_credit_store;
  wire  [7:0]   disp_credit_complex;
  wire  [7:0]   disp_done_valid;
  wire  [71:0]  disp_done_tag;

  wire  [7:0]   iss_valid;
  wire  [23:0]  iss_class;
  wire  [7:0]   iss_dst_valid;
  wire  [71:0]  iss_dst;
  wire  [71:0]  iss_src0;
  wire  [71:0]  iss_src1;
  wire  [255:0] iss_payload;
  wire  [143:0] iss_vec;
  wire  [7:0]   iss_slot;

  logic [1:0]   ld_valid      = '0;
  logic [1:0]   ld_hit        = '0;
  logic [5:0]   ld_miss_id    = '0;
  logic         ld_fill_valid = 1'b0;
  logic [2:0]   ld_fill_id    = '0;

  logic         ahb_hsel   = 1'b0;
  logic [11:0]  ahb_haddr  = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize  = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  iq_top dut (.*);

  // RUN SETTINGS
  localparam int RESET_CYCLES   = 16;   // core cycles with both resets low
  localparam int RESET_ACTS     = 8;    // core cycles from reset low to the first check
  localparam int IDLE_CYCLES    = 40;
  localparam int RANDOM_CYCLES  = 600;
  localparam int RESET_AGAIN    = 6;    // cycles of each lone reset in mid-traffic

  int          failures = 0;
  int          samples = 0;
  int          sent = 0;
  int          issued = 0;
  int          completed = 0;
  int          misses = 0;
  int          transfers = 0;
  bit          random_phase = 1'b0;
  bit          core_checked = 1'b0;
  bit          fabric_checked = 1'b0;

  // OUTPUT SAMPLING
  // Outputs are sampled half a cycle after the edge that drives them.
  always @(negedge clk_core) begin
    if (core_checked) begin
      samples++;
      check_known("iss_valid", iss_valid);
      check_known("disp_done_valid", disp_done_valid);
      check_known("disp_credit_alu", disp_credit_alu);
      check_known("disp_credit_load", disp_credit_load);
      check_known("disp_credit_store", disp_credit_store);
      check_known("disp_credit_complex", disp_credit_complex);
      check_known("scan_out", scan_out);
      check_known("scan_phase", {7'b0, scan_phase});
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_checked) begin
      samples++;
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp", ahb_hresp);
    end
  end

  function automatic void check_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $display("XCHECK FAIL %t: %s = %b", $realtime, name, value);
    end
  endfunction

  // RENAME MODEL
  // Credits and tags are kept as rename keeps them, so that the random
  // traffic stays legal.
  int        credits [4];
  bit        tag_busy [512];
  int        tag_pick;
  logic [3:0] load_seen [2];
  bit        miss_busy [8];
  int        fill_due [8];

  function automatic int port_class(int op_class);
    if (op_class <= 3) return 0;
    if (op_class == 4) return 1;
    if (op_class == 5) return 2;
    return 3;
  endfunction

  function automatic void clear_rename();
    foreach (credits[c]) credits[c] = 0;
    foreach (tag_busy[t]) tag_busy[t] = 1'b0;
    foreach (miss_busy[m]) miss_busy[m] = 1'b0;
    foreach (fill_due[m]) fill_due[m] = -1;
    load_seen[0] = '0;
    load_seen[1] = '0;
  endfunction

  // Returns a free tag, or -1
  function automatic int free_tag();
    for (int tries = 0; tries < 512; tries++) begin
      tag_pick = (tag_pick + 1) % 512;
      if (!tag_busy[tag_pick]) return tag_pick;
    end
    return -1;
  endfunction

  // Returns a busy tag for a waiting source, or -1
  function automatic int busy_tag();
    int start = $urandom_range(511);
    for (int step = 0; step < 512; step++) begin
      if (tag_busy[(start + step) % 512]) return (start + step) % 512;
    end
    return -1;
  endfunction

  // CORE SIDE STIMULUS
  always @(negedge clk_core) begin
    int lane_class;
    int tag;
    int waiting;

    // credits and completions of this cycle
    if (rst_core_n && !$isunknown(disp_credit_alu)) begin
      credits[0] += disp_credit_alu;
      credits[1] += disp_credit_load;
      credits[2] += disp_credit_store;
      credits[3] += disp_credit_complex;
    end
    for (int s = 0; s < 8; s++) begin
      if (disp_done_valid[s] === 1'b1) begin
        tag_busy[disp_done_tag[9*s +: 9]] = 1'b0;
        completed++;
      end
      if (iss_valid[s] === 1'b1) issued++;
    end

    // load reports four cycles after each issue on a load port
    for (int p = 0; p < 2; p++) begin
      ld_valid[p] = load_seen[p][3];
      ld_hit[p] = 1'b1;
      ld_miss_id[3*p +: 3] = 3'($urandom_range(7));
      if (load_seen[p][3] && random_phase && $urandom_range(7) == 0) begin
        for (int m = 0; m < 8; m++) begin
          if (!miss_busy[m]) begin
            miss_busy[m] = 1'b1;
            fill_due[m] = $urandom_range(20);
            ld_hit[p] = 1'b0;
            misses++;
            ld_miss_id[3*p +: 3] = 3'(m);
            break;
          end
        end
      end
      load_seen[p] = {load_seen[p][2:0], iss_valid[4 + p] === 1'b1};
    end

    // at most one fill a cycle, never in the cycle before its miss report
    ld_fill_valid = 1'b0;
    ld_fill_id = 3'($urandom_range(7));
    for (int m = 0; m < 8; m++) begin
      if (miss_busy[m] && fill_due[m] > 0) fill_due[m]--;
    end
    for (int m = 0; m < 8; m++) begin
      if (miss_busy[m] && fill_due[m] == 0 && !ld_fill_valid) begin
        automatic bit reported_now = (ld_valid[0] && !ld_hit[0] && ld_miss_id[2:0] == 3'(m))
                        || (ld_valid[1] && !ld_hit[1] && ld_miss_id[5:3] == 3'(m));
        if (!reported_now || $urandom_range(1) == 0) begin
          ld_fill_valid = 1'b1;
          ld_fill_id = 3'(m);
          miss_busy[m] = 1'b0;
        end
      end
    end

    // dispatch lanes
    disp_valid = '0;
    for (int lane = 0; lane < 6; lane++) begin
      disp_class[3*lane +: 3]    = 3'($urandom_range(7));
      disp_dst[9*lane +: 9]      = 9'($urandom_range(511));
      disp_src0[9*lane +: 9]     = 9'($urandom_range(511));
      disp_src1[9*lane +: 9]     = 9'($urandom_range(511));
      disp_src0_ready[lane]      = 1'b1;
      disp_src1_ready[lane]      = 1'b1;
      disp_payload[32*lane +: 32] = $urandom;
      if (!random_phase || !rst_core_n || $urandom_range(2) == 0) continue;
      lane_class = disp_class[3*lane +: 3];
      if (credits[port_class(lane_class)] == 0) continue;
      tag = free_tag();
      if (tag < 0) continue;
      credits[port_class(lane_class)]--;
      disp_valid[lane] = 1'b1;
      disp_dst[9*lane +: 9] = 9'(tag);
      waiting = busy_tag();
      if (waiting >= 0 && $urandom_range(1) == 0) begin
        disp_src0[9*lane +: 9] = 9'(waiting);
        disp_src0_ready[lane] = 1'b0;
      end
      tag_busy[tag] = 1'b1;
      sent++;
    end
  end

  // AHB-LITE MASTER
  // Single word transfers, reads of every register and writes of the
  // latency table with its own reset value.
  task automatic ahb_transfer(logic [11:0] address, bit write);
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? 32'hC314_1111 : $urandom;
    transfers++;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      if (ahb_hreadyout === 1'b1) break;
      @(negedge clk_fabric);
    end
  endtask

  initial begin : ahb_master
    wait (random_phase);
    forever begin
      if (rst_fabric_n) begin
        ahb_transfer(12'($urandom_range(10) * 4), $urandom_range(3) == 0);
      end else begin
        @(negedge clk_fabric);
      end
      if (!random_phase) break;
    end
  end

  // SEQUENCE
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    clear_rename();

    // both domains in reset, inputs idle
    core_cycles(RESET_ACTS);
    core_checked = 1'b1;
    fabric_checked = 1'b1;
    core_cycles(RESET_CYCLES - RESET_ACTS);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    core_cycles(IDLE_CYCLES);

    // random traffic
    random_phase = 1'b1;
    core_cycles(RANDOM_CYCLES / 2);

    // core reset alone, in mid-traffic
    @(negedge clk_core);
    rst_core_n = 1'b0;
    clear_rename();
    core_cycles(RESET_AGAIN);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(RANDOM_CYCLES / 4);

    // fabric reset alone, in mid-traffic
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    core_cycles(RESET_AGAIN);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    core_cycles(RANDOM_CYCLES / 4);

    random_phase = 1'b0;
    core_cycles(20);

    $display("XCHECK traffic: %0d sent, %0d issued, %0d completed, %0d misses, %0d bus transfers",
             sent, issued, completed, misses, transfers);
    if (samples == 0 || issued == 0 || transfers == 0) begin
      $display("XCHECK FAIL: the run sampled or moved nothing");
      failures++;
    end
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs in %0d samples", failures, samples);
    end else begin
      $display("XCHECK PASS: %0d samples, no unknown control output after reset", samples);
    end
    $finish;
  end

  // A stalled run is a failure, not a pass.
  initial begin
    #50000;
    $error("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
