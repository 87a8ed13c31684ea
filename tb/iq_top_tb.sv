// Self-checking testbench of iq_top, written from the port and cycle contract.
module iq_top_tb;
  import iq_top_tb_pkg::*;

  // CLOCKS AND RESETS
  real  core_period_ns = 1.25;
  logic clk_core       = 1'b0;
  logic clk_fabric     = 1'b0;
  logic rst_core_n     = 1'b0;
  logic rst_fabric_n   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.25;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The fabric clock starts away from the core edges because the two are asynchronous
  initial begin
    #0.37;
    forever #1.0 clk_fabric = ~clk_fabric;
  end

  // DUT PORTS
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  wire          scan_phase;

  logic [5:0]   disp_valid;
  logic [17:0]  disp_class;
  logic [5:0]   disp_dst_valid;
  logic [53:0]  disp_dst;
  logic [53:0]  disp_src0;
  logic [53:0]  disp_src1;
  logic [5:0]   disp_src0_ready;
  logic [5:0]   disp_src1_ready;
  logic [191:0] disp_payload;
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

  logic [1:0]   ld_valid;
  logic [1:0]   ld_hit;
  logic [5:0]   ld_miss_id;
  logic         ld_fill_valid;
  logic [2:0]   ld_fill_id;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  // A single slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  iq_top dut (
    .clk_core            (clk_core),
    .clk_fabric          (clk_fabric),
    .rst_core_n          (rst_core_n),
    .rst_fabric_n        (rst_fabric_n),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_phase          (scan_phase),
    .disp_valid          (disp_valid),
    .disp_class          (disp_class),
    .disp_dst_valid      (disp_dst_valid),
    .disp_dst            (disp_dst),
    .disp_src0           (disp_src0),
    .disp_src1           (disp_src1),
    .disp_src0_ready     (disp_src0_ready),
    .disp_src1_ready     (disp_src1_ready),
    .disp_payload        (disp_payload),
    .disp_credit_alu     (disp_credit_alu),
    .disp_credit_load    (disp_credit_load),
    .disp_credit_store   (disp_credit_store),
    .disp_credit_complex (disp_credit_complex),
    .disp_done_valid     (disp_done_valid),
    .disp_done_tag       (disp_done_tag),
    .iss_valid           (iss_valid),
    .iss_class           (iss_class),
    .iss_dst_valid       (iss_dst_valid),
    .iss_dst             (iss_dst),
    .iss_src0            (iss_src0),
    .iss_src1            (iss_src1),
    .iss_payload         (iss_payload),
    .iss_vec             (iss_vec),
    .iss_slot            (iss_slot),
    .ld_valid            (ld_valid),
    .ld_hit              (ld_hit),
    .ld_miss_id          (ld_miss_id),
    .ld_fill_valid       (ld_fill_valid),
    .ld_fill_id          (ld_fill_id),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata)
  );

  // RUN CONTROL
  string test_name = "sustained";
  int    seed = 1;
  int    cycle = 0;
  int    max_cycles = 40000;
  int    errors = 0;
  bit    shift_active = 1'b0;
  bit    trace = 1'b0;

  localparam int RESET_GRACE = 6;       // cycles from rst_core_n low to quiet outputs
  localparam int CREDIT_WAIT = 8;       // cycles from rst_core_n high to the initial credits
  localparam int FABRIC_GRACE = 3;      // fabric cycles from rst_fabric_n low to an idle slave

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator so that a seed gives the same run in every simulator.
  bit [31:0] rng = 32'h1F2E_3D4C;

  function automatic int rand_below(int n);
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    if (n <= 1) return 0;
    return int'(rng % 32'(n));
  endfunction

  // MODEL STATE
  op_t   ops [MAX_OPS];
  int    op_refs [MAX_OPS][SLOTS];   // load issue behind each bit of the last issue vector
  int    next_uid = 0;
  load_t loads [MAX_LOADS];
  int    load_refs [MAX_LOADS][SLOTS];
  int    next_load = 0;
  int    slot_last [SLOTS];

  int    capacity [4];
  int    credits [4];
  int    inflight [4];
  int    unpicked [4];                  // sent and not yet on iss_
  int    entries = 0;

  int    tag_owner [TAGS];
  int    tag_free [$];

  logic [31:0] lat_table = LATENCY_RESET;

  localparam int CORE_RESET = 0;
  localparam int CORE_WAIT  = 1;
  localparam int CORE_RUN   = 2;
  int    core_state = CORE_RESET;
  int    reset_cycle = 0;
  int    release_cycle = 0;
  int    release_edges = 0;             // rising edges of clk_core since rst_core_n rose

  always @(posedge clk_core) release_edges = (rst_core_n === 1'b1) ? release_edges + 1 : 0;

  // SCAN ENABLE STABILITY
  // The layout gives scan_en four core cycles to settle, so the bench never
  // changes it sooner than four cycles after its last change.
  logic scan_en_seen = 1'b0;
  int   scan_en_age  = 4;
  always @(posedge clk_core) begin
    if (scan_en !== scan_en_seen) begin
      if (scan_en_age < 4) fail($sformatf("scan_en changed %0d core cycles after its last change", scan_en_age));
      scan_en_age = 0;
    end else if (scan_en_age < 4) begin
      scan_en_age = scan_en_age + 1;
    end
    scan_en_seen = scan_en;
  end

  // DIRECTED QUEUE
  int    dq_uid [$];
  int    dq_group [$];
  int    group_id = 0;

  // LOAD PIPE
  int    report_queue [$];
  int    fill_due [$];
  int    fill_id [$];
  int    id_busy [MISS_IDS];
  int    id_holder [MISS_IDS];
  int    id_load [MISS_IDS];
  int    id_free_at [MISS_IDS];
  int    inject_report [2];          // spurious reports wanted on each load port
  int    inject_fill = 0;            // fills wanted for identifiers that no load holds
  int    virus_miss_next = NONE;        // the first load reported from this cycle on misses
  int    discarded_reports = DISCARDED_REPORT;
  int    stale_port = NONE;             // the next load of this port and slot misses
  int    stale_slot = NONE;
  int    stale_after = NONE;
  int    stale_victim = NONE;
  int    watch_tag = NONE;              // completions of this tag on disp_done_
  int    watch_count = 0;

  // EXECUTION SIDE
  int    exec_report [SLOTS];
  int    exec_report_load [SLOTS];
  int    judge_queue [$];
  int    quiet_credits [4];             // credits of ops without a destination not yet matched
  int    quiet_credits_now [4];

  // STREAMS
  localparam int STREAM_OFF       = 0;
  localparam int STREAM_SUSTAINED = 1;
  localparam int STREAM_VIRUS     = 2;
  localparam int STREAM_RANDOM    = 3;
  int    stream_mode = STREAM_OFF;
  int    stream_miss_pct = 0;
  int    stream_long_fill_pct = 5;
  bit    stream_no_div = 1'b0;
  int    recent_ops [$];
  int    recent_loads [$];
  int    recent_issues [$];

  // COUNTS AND FIGURES
  int    cnt_picks = 0;
  int    cnt_misses = 0;
  int    cnt_fills = 0;
  int    cnt_completions = 0;
  int    cnt_reissues = 0;
  int    cnt_quiet = 0;
  bit    window_on = 1'b0;
  int    window_picks = 0;
  int    window_cycles = 0;
  int    peak_picks = 0;
  int    local_gap_max = -1;
  int    remote_gap_max = -1;
  int    link_producer [$];
  int    link_consumer [$];
  int    count_history [4][256];        // PICKS, MISSES, FILLS and COMPLETIONS by cycle

  // VIRUS STRETCH
  // The longest run of cycles in which every slice picks and every issue port
  // is valid. Picks reach iss_ two cycles after they are made, so the last two
  // cycles of a run of full issue cycles are left out. The bounds in ns lie a
  // quarter period before rising edges of clk_core, where no signal changes.
  bit    stretch_on = 1'b0;
  int    run_first = NONE;
  int    run_picks = 0;                 // picks counted before the run began
  real   run_start_ns = 0.0;
  int    last_issues = 0;
  int    stretch_first = NONE;
  int    stretch_last = NONE;
  int    stretch_picks = 0;
  real   stretch_start_ns = 0.0;
  int    stretch_misses [$];

  // CYCLE MODEL
  bit   model_run;
  int   model_errors;

  iq_top_tb_model model (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_mode       (scan_mode),
    .run             (model_run),
    .entries         (entries),
    .lat_table       (lat_table),
    .disp_valid      (disp_valid),
    .disp_class      (disp_class),
    .disp_dst_valid  (disp_dst_valid),
    .disp_dst        (disp_dst),
    .disp_src0       (disp_src0),
    .disp_src1       (disp_src1),
    .disp_src0_ready (disp_src0_ready),
    .disp_src1_ready (disp_src1_ready),
    .disp_payload    (disp_payload),
    .disp_done_valid (disp_done_valid),
    .disp_done_tag   (disp_done_tag),
    .disp_credit_alu     (disp_credit_alu),
    .disp_credit_load    (disp_credit_load),
    .disp_credit_store   (disp_credit_store),
    .disp_credit_complex (disp_credit_complex),
    .iss_valid       (iss_valid),
    .iss_class       (iss_class),
    .iss_dst_valid   (iss_dst_valid),
    .iss_dst         (iss_dst),
    .iss_src0        (iss_src0),
    .iss_src1        (iss_src1),
    .iss_payload     (iss_payload),
    .iss_vec         (iss_vec),
    .iss_slot        (iss_slot),
    .ld_valid        (ld_valid),
    .ld_hit          (ld_hit),
    .ld_miss_id      (ld_miss_id),
    .ld_fill_valid   (ld_fill_valid),
    .ld_fill_id      (ld_fill_id),
    .errors          (model_errors)
  );

  // READINESS AT DISPATCH
  // Every used source that rename sends must be ready exactly when its
  // producer's completion was on disp_done_ in an earlier cycle. Producers and
  // completions are followed at the ports, from disp_dst and disp_done_tag.
  int port_cycle = 0;
  int port_producer [TAGS];
  int port_tag [MAX_OPS];
  int port_done_at [MAX_OPS];

  initial begin
    for (int t = 0; t < TAGS; t++) port_producer[t] = NONE;
    for (int u = 0; u < MAX_OPS; u++) port_done_at[u] = NONE;
  end

  always @(negedge clk_core) begin
    port_cycle++;
    if (rst_core_n !== 1'b1) begin
      for (int t = 0; t < TAGS; t++) port_producer[t] = NONE;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        int t;
        t = int'(disp_done_tag[9*s +: 9]);
        if (disp_done_valid[s] !== 1'b1 || $isunknown(disp_done_tag[9*s +: 9]) || port_producer[t] == NONE) continue;
        port_done_at[port_producer[t]] = port_cycle;
        port_producer[t] = NONE;
      end
    end
  end

  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      int u;
      u = int'(disp_payload[32*lane +: 24]);
      if (disp_valid[lane] !== 1'b1 || u >= next_uid) continue;
      for (int k = 0; k < 2; k++) begin
        int p;
        logic ready;
        logic [8:0] tag;
        bit earlier;
        p = (k == 0) ? ops[u].src0 : ops[u].src1;
        ready = (k == 0) ? disp_src0_ready[lane] : disp_src1_ready[lane];
        tag = (k == 0) ? disp_src0[9*lane +: 9] : disp_src1[9*lane +: 9];
        if (p == NONE) continue;
        earlier = port_done_at[p] != NONE && port_done_at[p] < port_cycle;
        rename_readiness: assert (ready === earlier && int'(tag) == port_tag[p])
          else fail($sformatf("rename sends source %0d of op %0d (tag %0d) %s in %0d, producer %0d (tag %0d) completed %s",
                              k, u, tag, text_if(ready === 1'b1, "ready", "not ready"), port_cycle, p, port_tag[p],
                              (port_done_at[p] == NONE) ? "not yet" : $sformatf("in %0d", port_done_at[p])));
      end
      if (disp_dst_valid[lane] === 1'b1) begin
        port_producer[int'(disp_dst[9*lane +: 9])] = u;
        port_tag[u] = int'(disp_dst[9*lane +: 9]);
        port_done_at[u] = NONE;
      end
    end
  end

  // OP RECORDS
  function automatic int new_op(logic [2:0] cls, int src0 = NONE, int src1 = NONE);
    int u = next_uid;
    if (u >= MAX_OPS) begin
      fail("bench ran out of op records");
      finish_run();
    end
    next_uid++;
    ops[u].sent = 1'b0;
    ops[u].done = 1'b0;
    ops[u].lost = 1'b0;
    ops[u].cls = cls;
    ops[u].pclass = port_class_of(cls);
    ops[u].has_dst = 1'b1;
    ops[u].tag = '0;
    ops[u].dst_of = NONE;
    ops[u].src0 = src0;
    ops[u].src1 = src1;
    ops[u].src0_tag = '0;
    ops[u].src1_tag = '0;
    ops[u].src0_ready = 1'b1;
    ops[u].src1_ready = 1'b1;
    ops[u].lat = 1;
    ops[u].sent_cycle = NONE;
    ops[u].issues = 0;
    ops[u].first_issue = NONE;
    ops[u].last_issue = NONE;
    ops[u].slice = NONE;
    ops[u].last_vec = '0;
    ops[u].first_load = NONE;
    ops[u].last_load = NONE;
    ops[u].discards = 0;
    ops[u].judgment = JUDGE_NONE;
    ops[u].repick_after = NONE;
    ops[u].last_replay = 1'b0;
    ops[u].rearmed = 1'b0;
    ops[u].done_cycle = NONE;
    ops[u].miss_plan = 0;
    ops[u].fill_delay = 8;
    for (int b = 0; b < SLOTS; b++) op_refs[u][b] = NONE;
    return u;
  endfunction

  function automatic int new_quiet_op(logic [2:0] cls, int src0 = NONE, int src1 = NONE);
    int u = new_op(cls, src0, src1);
    ops[u].has_dst = 1'b0;
    return u;
  endfunction

  function automatic void add(int u);
    dq_uid.push_back(u);
    dq_group.push_back(group_id);
  endfunction

  function automatic void next_group();
    group_id++;
  endfunction

  function automatic int alloc_tag();
    int index;
    int tag;
    if (tag_free.size() == 0) return NONE;

    // Half of the time take the newest free tag to exercise reuse right after a completion
    if (rand_below(2) == 0) index = tag_free.size() - 1;
    else index = rand_below(tag_free.size());
    tag = tag_free[index];
    tag_free.delete(index);
    return tag;
  endfunction

  // SENDING
  function automatic void source_of(int producer, output bit ready, output bit [8:0] tag);
    if (producer == NONE) begin
      ready = 1'b1;
      tag = 9'(rand_below(TAGS));
    end else if (!ops[producer].sent || ops[producer].lost || !ops[producer].has_dst) begin
      fail($sformatf("bench names producer %0d that is not in flight or has no destination", producer));
      ready = 1'b1;
      tag = '0;
    end else if (ops[producer].done) begin
      ready = 1'b1;
      tag = ops[producer].tag;
    end else begin
      ready = 1'b0;
      tag = ops[producer].tag;
    end
  endfunction

  // An op without a destination carries a tag on disp_dst that must be ignored, often one of a producer in flight
  function automatic int quiet_dst(int u);
    int p;
    if (ops[u].dst_of != NONE) return int'(ops[ops[u].dst_of].tag);
    p = pick_recent(16);
    if (p != NONE && !ops[p].done && rand_below(3) != 0) return int'(ops[p].tag);
    return rand_below(TAGS);
  endfunction

  function automatic void send_op(int lane, int u);
    int pc = ops[u].pclass;
    int tag;
    bit ready0;
    bit ready1;
    bit [8:0] tag0;
    bit [8:0] tag1;

    if (credits[pc] <= 0) fail("bench sent without a credit");
    if (!ops[u].has_dst) tag = quiet_dst(u);
    else tag = alloc_tag();
    if (tag == NONE) begin
      fail("bench ran out of tags");
      return;
    end
    source_of(ops[u].src0, ready0, tag0);
    source_of(ops[u].src1, ready1, tag1);

    ops[u].tag = 9'(tag);
    ops[u].src0_ready = ready0;
    ops[u].src1_ready = ready1;
    ops[u].src0_tag = tag0;
    ops[u].src1_tag = tag1;
    ops[u].lat = latency_of(lat_table, ops[u].cls);
    ops[u].sent = 1'b1;
    ops[u].sent_cycle = cycle;
    if (ops[u].has_dst) tag_owner[tag] = u;

    disp_valid[lane] = 1'b1;
    disp_class[3*lane +: 3] = ops[u].cls;
    disp_dst_valid[lane] = ops[u].has_dst;
    disp_dst[9*lane +: 9] = 9'(tag);
    disp_src0[9*lane +: 9] = tag0;
    disp_src1[9*lane +: 9] = tag1;
    disp_src0_ready[lane] = ready0;
    disp_src1_ready[lane] = ready1;
    disp_payload[32*lane +: 32] = payload_of(u);

    if (trace) $display("%0d send lane %0d op %0d class %0d tag %0d%s", cycle, lane, u, ops[u].cls, tag, text_if(ops[u].has_dst, "", " ignored"));
    credits[pc]--;
    inflight[pc]++;
    unpicked[pc]++;
    if (!ops[u].has_dst) return;
    recent_ops.push_back(u);
    if (recent_ops.size() > 32) void'(recent_ops.pop_front());
    if (ops[u].cls == CLS_LOAD) begin
      recent_loads.push_back(u);
      if (recent_loads.size() > 8) void'(recent_loads.pop_front());
    end
  endfunction

  function automatic void send_directed();
    int g = dq_group[0];
    int n = 0;
    int need [4];
    for (int c = 0; c < 4; c++) need[c] = 0;
    while (n < dq_uid.size() && dq_group[n] == g) begin
      need[ops[dq_uid[n]].pclass]++;
      n++;
    end
    if (n > LANES) begin
      fail("bench group wider than the dispatch lanes");
      n = LANES;
    end
    for (int c = 0; c < 4; c++) begin
      if (need[c] > credits[c]) return;
    end
    for (int lane = 0; lane < n; lane++) begin
      send_op(lane, dq_uid.pop_front());
      void'(dq_group.pop_front());
    end
  endfunction

  function automatic int pick_recent(int depth);
    int n = recent_ops.size();
    int span = (n < depth) ? n : depth;
    if (n == 0) return NONE;
    return recent_ops[n - 1 - rand_below(span)];
  endfunction

  function automatic int pick_recent_issue(int depth);
    int n = recent_issues.size();
    int span = (n < depth) ? n : depth;
    if (n == 0) return NONE;
    return recent_issues[n - 1 - rand_below(span)];
  endfunction

  function automatic int pick_recent_load(int depth);
    int n = recent_loads.size();
    int span = (n < depth) ? n : depth;
    if (n == 0) return NONE;
    return recent_loads[n - 1 - rand_below(span)];
  endfunction

  function automatic logic [2:0] random_class(bit weighted);
    int r;
    if (!weighted) begin
      r = rand_below(stream_no_div ? 7 : 8);
      return 3'(r);
    end

    // Weights follow the slices: four ALU, two load, one store, one complex
    r = rand_below(8);
    if (r < 4) return 3'(rand_below(4));
    if (r < 6) return CLS_LOAD;
    if (r == 6) return CLS_STORE;
    return (rand_below(4) == 0 && !stream_no_div) ? CLS_DIV : CLS_MUL;
  endfunction

  function automatic int class_slices(int pc);
    case (pc)
      PC_ALU:  return 4;
      PC_LOAD: return 2;
      default: return 1;
    endcase
  endfunction

  // The port class with a credit left and the fewest unpicked ops per slice, so that no slice runs dry
  function automatic logic [2:0] virus_class(inout int planned [4]);
    int best = NONE;
    for (int c = 0; c < 4; c++) begin
      int mine;
      int theirs;
      if (credits[c] - planned[c] <= 0) continue;
      if (best == NONE) begin
        best = c;
        continue;
      end
      mine = (unpicked[c] + planned[c]) * class_slices(best);
      theirs = (unpicked[best] + planned[best]) * class_slices(c);
      if (mine < theirs || (mine == theirs && rand_below(2) == 0)) best = c;
    end
    if (best == NONE) return random_class(1'b1);
    planned[best]++;
    case (best)
      PC_ALU:   return 3'(rand_below(4));
      PC_LOAD:  return CLS_LOAD;
      PC_STORE: return CLS_STORE;
      default:  return (rand_below(4) == 0 && !stream_no_div) ? CLS_DIV : CLS_MUL;
    endcase
  endfunction

  function automatic void send_stream();
    logic [2:0] plan [LANES];
    int n = 0;
    int used [4];
    int lane = 0;
    int u;
    int src0;
    int src1;
    int r;

    for (int c = 0; c < 4; c++) used[c] = 0;
    case (stream_mode)
      STREAM_SUSTAINED: begin
        for (int i = 0; i < 4; i++) plan[i] = 3'(rand_below(4));
        plan[4] = CLS_LOAD;
        plan[5] = cycle[0] ? CLS_STORE : CLS_MUL;
        n = 6;
      end
      STREAM_VIRUS: begin
        int planned [4];
        for (int c = 0; c < 4; c++) planned[c] = 0;
        for (int i = 0; i < LANES; i++) plan[i] = virus_class(planned);
        n = 6;
      end
      default: begin
        n = rand_below(LANES + 1);
        for (int i = 0; i < n; i++) plan[i] = random_class(1'b0);
      end
    endcase

    for (int i = 0; i < n; i++) begin
      int pc = port_class_of(plan[i]);
      if (credits[pc] - used[pc] <= 0) continue;
      used[pc]++;

      src0 = NONE;
      src1 = NONE;
      if (stream_mode == STREAM_VIRUS) begin
        // Few sources wait on a load that is not picked yet, which a miss
        // cancels. Most name ops already issued, so that the slices keep a
        // backlog of ops that can be picked.
        r = rand_below(100);
        if (r < 15) src0 = pick_recent_load(4);
        else if (r < 45) src0 = pick_recent_issue(16);
        if (rand_below(100) < 25) src1 = pick_recent_issue(24);
      end else if (stream_mode == STREAM_RANDOM) begin
        r = rand_below(100);
        if (r < 35) src0 = pick_recent(32);
        else if (r < 55) src0 = pick_recent_load(8);
        if (rand_below(100) < 30) src1 = pick_recent(32);
      end
      u = new_op(plan[i], src0, src1);

      // Stores and a third of the branches write no register
      if (stream_mode != STREAM_VIRUS && (plan[i] == CLS_STORE || (plan[i] == CLS_BRANCH && rand_below(3) == 0)))
        ops[u].has_dst = 1'b0;

      // In random traffic a quarter of the complex ops write no register either
      if (stream_mode == STREAM_RANDOM && port_class_of(plan[i]) == PC_COMPLEX && rand_below(4) == 0)
        ops[u].has_dst = 1'b0;

      r = rand_below(100);
      if (stream_mode == STREAM_VIRUS) ops[u].fill_delay = 8 + rand_below(6);
      else if (r < 70) ops[u].fill_delay = rand_below(7);
      else if (r < 100 - stream_long_fill_pct) ops[u].fill_delay = 7 + rand_below(24);
      else ops[u].fill_delay = 31 + rand_below(50);

      send_op(lane, u);
      lane++;
    end
  endfunction

  // LOAD PIPE
  function automatic int take_miss_id();
    int start = rand_below(MISS_IDS);
    for (int k = 0; k < MISS_IDS; k++) begin
      int id = (start + k) % MISS_IDS;
      if (id_busy[id] == 0 && cycle >= id_free_at[id]) return id;
    end
    return NONE;
  endfunction

  function automatic bit decide_miss(int li);
    int u = loads[li].uid;

    if (loads[li].discarded && discarded_reports == DISCARDED_MISS) return 1'b1;
    if (loads[li].port == stale_port && loads[li].slot == stale_slot && loads[li].cycle > stale_after && stale_victim == NONE) begin
      stale_victim = li;
      return 1'b1;
    end

    // A replay is served from the filled buffer
    if (loads[li].replay) return 1'b0;
    if (ops[u].miss_plan > 0) begin
      ops[u].miss_plan--;
      return 1'b1;
    end

    // The power virus misses on a grid of 16 cycles, with the first load reported at or after each point
    if (virus_miss_next != NONE && cycle >= virus_miss_next) begin
      while (virus_miss_next <= cycle) virus_miss_next += 16;
      return 1'b1;
    end
    case (stream_mode)
      STREAM_RANDOM: begin
        if (rand_below(100) < stream_miss_pct) return 1'b1;
      end
      default: ;
    endcase
    return 1'b0;
  endfunction

  function automatic void keep_report(int li);
    int b = loads[li].slot;
    if (exec_report_load[b] == li) exec_report[b] = loads[li].verdict;
  endfunction

  // The load pipe may leave out the report of a load that the execution side discarded
  function automatic bit silent_report(int li);
    if (!loads[li].discarded) return 1'b0;
    if (discarded_reports == DISCARDED_SILENT) return 1'b1;
    return stream_mode == STREAM_RANDOM && discarded_reports == DISCARDED_REPORT && rand_below(4) == 0;
  endfunction

  function automatic void report_load(int li);
    int  u = loads[li].uid;
    int  p = loads[li].port;
    bit  miss = decide_miss(li);
    int  id = NONE;
    bit  held = 1'b1;

    if (miss) id = take_miss_id();
    ld_valid[p] = 1'b1;
    if (trace) $display("%0d report port %0d load %0d slot %0d %s", cycle, p, u, loads[li].slot, (miss && id != NONE) ? "miss" : "hit");
    if (!miss || id == NONE) begin
      ld_hit[p] = 1'b1;
      loads[li].verdict = VERDICT_HIT;
      keep_report(li);
      return;
    end
    ld_hit[p] = 1'b0;
    ld_miss_id[3*p +: 3] = 3'(id);
    loads[li].verdict = VERDICT_MISS;
    loads[li].miss_id = id;
    keep_report(li);
    cnt_misses++;
    if (stretch_on) stretch_misses.push_back(cycle);

    // A load already cancelled through its own vector does not take the identifier
    for (int b = 0; b < SLOTS; b++) begin
      int r = load_refs[li][b];
      if (r != NONE && r != li && loads[r].verdict == VERDICT_MISS) held = 1'b0;
    end
    loads[li].held = held;
    id_busy[id] = 1;
    id_holder[id] = held ? u : NONE;
    id_load[id] = li;
    fill_id.push_back(id);
    if (ops[u].fill_delay == NONE) fill_due.push_back(NONE);
    else fill_due.push_back(cycle + ops[u].fill_delay);
  endfunction

  function automatic void drive_reports();
    bit reported [2];
    reported[0] = 1'b0;
    reported[1] = 1'b0;
    while (report_queue.size() > 0 && loads[report_queue[0]].cycle + 4 <= cycle) begin
      int li = report_queue.pop_front();
      if (loads[li].cycle + 4 < cycle) fail("bench missed a load report");
      reported[loads[li].port] = 1'b1;
      if (silent_report(li)) begin
        if (trace) $display("%0d no report for discarded load %0d", cycle, loads[li].uid);
        loads[li].verdict = VERDICT_NONE;
        keep_report(li);
        continue;
      end
      report_load(li);
    end

    // Reports in a cycle with no load four cycles before must be ignored
    for (int p = 0; p < 2; p++) begin
      if (inject_report[p] > 0 && !reported[p] && !load_due_in(p, cycle)) begin
        int id = take_miss_id();
        inject_report[p]--;
        ld_valid[p] = 1'b1;
        ld_hit[p] = 1'(rand_below(2));
        ld_miss_id[3*p +: 3] = (id == NONE) ? 3'd0 : 3'(id);
      end
    end
  endfunction

  function automatic bit load_due_in(int p, int when);
    foreach (report_queue[i]) begin
      if (loads[report_queue[i]].port == p && loads[report_queue[i]].cycle + 4 == when) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_fill();
    int best = NONE;
    int id;
    foreach (fill_due[i]) begin
      if (fill_due[i] != NONE && fill_due[i] <= cycle) begin
        if (best == NONE || fill_due[i] < fill_due[best]) best = i;
      end
    end
    if (best != NONE) begin
      id = fill_id[best];
      fill_due.delete(best);
      fill_id.delete(best);
      ld_fill_valid = 1'b1;
      ld_fill_id = 3'(id);
      cnt_fills++;
      if (trace) $display("%0d fill %0d for op %0d", cycle, id, id_holder[id]);
      if (id_holder[id] != NONE) ops[id_holder[id]].rearmed = 1'b1;
      if (id_load[id] != NONE) loads[id_load[id]].fill_cycle = cycle;
      id_holder[id] = NONE;
      id_load[id] = NONE;
      id_busy[id] = 0;
      id_free_at[id] = cycle + 4;
      return;
    end

    // A fill that names no missed load is ignored
    if (inject_fill > 0) begin
      id = take_miss_id();
      if (id != NONE) begin
        inject_fill--;
        ld_fill_valid = 1'b1;
        ld_fill_id = 3'(id);
        cnt_fills++;
        id_free_at[id] = cycle + 4;
      end
    end
  endfunction

  function automatic void release_fills();
    int k = 0;
    foreach (fill_due[i]) begin
      if (fill_due[i] == NONE) begin
        fill_due[i] = cycle + 1 + k;
        k++;
      end
    end
  endfunction

  // Releases only the held fill of one missed load
  function automatic void release_fill_of(int u);
    foreach (fill_due[i]) begin
      if (fill_due[i] == NONE && id_holder[fill_id[i]] == u) begin
        fill_due[i] = cycle + 1;
        return;
      end
    end
    fail($sformatf("bench holds no fill for load %0d", u));
  endfunction

  // DRIVE ONE CYCLE
  function automatic void drive_cycle();
    disp_valid = '0;
    disp_class = '0;
    disp_dst_valid = '0;
    disp_dst = '0;
    disp_src0 = '0;
    disp_src1 = '0;
    disp_src0_ready = '0;
    disp_src1_ready = '0;
    disp_payload = '0;
    ld_valid = '0;
    ld_hit = '0;
    ld_miss_id = '0;
    ld_fill_valid = 1'b0;
    ld_fill_id = '0;
    if (core_state != CORE_RUN || shift_active) return;

    drive_reports();
    drive_fill();
    if (dq_uid.size() > 0) send_directed();
    else if (stream_mode != STREAM_OFF) send_stream();
  endfunction

  // MODEL RESET
  function automatic void flush_model();
    for (int u = 0; u < next_uid; u++) begin
      if (!ops[u].done) ops[u].lost = 1'b1;
    end
    dq_uid.delete();
    dq_group.delete();
    for (int c = 0; c < 4; c++) begin
      credits[c] = 0;
      inflight[c] = 0;
      unpicked[c] = 0;
    end
    tag_free.delete();
    for (int t = 0; t < TAGS; t++) begin
      tag_owner[t] = NONE;
      tag_free.push_back(t);
    end
    for (int b = 0; b < SLOTS; b++) begin
      slot_last[b] = NONE;
      exec_report[b] = VERDICT_PENDING;
      exec_report_load[b] = NONE;
    end
    for (int c = 0; c < 4; c++) quiet_credits[c] = 0;
    judge_queue.delete();
    report_queue.delete();
    fill_due.delete();
    fill_id.delete();
    for (int id = 0; id < MISS_IDS; id++) begin
      id_busy[id] = 0;
      id_holder[id] = NONE;
      id_load[id] = NONE;
      id_free_at[id] = 0;
    end
    recent_ops.delete();
    recent_loads.delete();
    recent_issues.delete();
    virus_miss_next = NONE;
    lat_table = LATENCY_RESET;
  endfunction

  // EXECUTION-SIDE JUDGMENT
  // The execution side judges every issue once. For each slot in the vector it
  // uses the last report of that slot, which it keeps from the report until the
  // slot's next load is on iss_: a hit clears the bit, a miss discards the op,
  // and a report that never came counts as a hit, as it does for the top.
  // Later reports never touch an op that it has judged.
  //
  // A load of latency below four can wake a local dependent that reaches iss_
  // before the load's report, so that judgment waits for the report.
  function automatic int judge(int u, int when);
    bit waiting = 1'b0;
    bit discard = 1'b0;
    int after = NONE;
    for (int b = 0; b < SLOTS; b++) begin
      int r = op_refs[u][b];
      if (!ops[u].last_vec[b] || r == NONE || r == ops[u].last_load) continue;
      if (loads[r].cycle + 4 > when) begin
        waiting = 1'b1;
        continue;
      end
      if (exec_report_load[b] != r) begin
        fail($sformatf("op %0d: slot %0d names load %0d, but the slot's last load on iss_ is %0d", u, b,
                       loads[r].uid, (exec_report_load[b] == NONE) ? NONE : loads[exec_report_load[b]].uid));
        continue;
      end
      if (exec_report[b] == VERDICT_MISS) begin
        discard = 1'b1;
        after = max2(after, loads[r].cycle + 6);
      end
    end
    if (discard) begin
      ops[u].repick_after = after;
      return JUDGE_DISCARD;
    end
    return waiting ? JUDGE_PENDING : JUDGE_EXECUTE;
  endfunction

  function automatic void set_judgment(int u, int judgment);
    ops[u].judgment = judgment;
    if (judgment == JUDGE_DISCARD) ops[u].discards++;
    if (ops[u].last_load != NONE) loads[ops[u].last_load].discarded = judgment == JUDGE_DISCARD;
    if (trace && judgment != JUDGE_PENDING)
      $display("%0d judge op %0d issued at %0d: %s", cycle, u, ops[u].last_issue, text_if(judgment == JUDGE_DISCARD, "discard", "execute"));
  endfunction

  function automatic void judge_waiting();
    int keep [$];
    foreach (judge_queue[i]) begin
      int u = judge_queue[i];
      int judgment;
      if (ops[u].judgment != JUDGE_PENDING) continue;
      judgment = judge(u, cycle);
      set_judgment(u, judgment);
      if (judgment == JUDGE_PENDING) keep.push_back(u);
    end
    judge_queue = keep;
  endfunction

  // A new issue is allowed only after a discarded one, or after the op's own load missed
  function automatic void check_reissue(int u, int s);
    int own = ops[u].last_load;
    case (ops[u].judgment)
      JUDGE_DISCARD: begin
        if (cycle - 2 <= ops[u].repick_after)
          fail($sformatf("op %0d picked again in %0d, before the miss that discarded its issue at %0d was applied",
                         u, cycle - 2, ops[u].last_issue));
      end
      JUDGE_EXECUTE: begin
        if (own == NONE || loads[own].verdict != VERDICT_MISS)
          fail($sformatf("op %0d issued again on port %0d, although its issue at %0d is executing", u, s, ops[u].last_issue));
        else if (cycle - 2 <= loads[own].cycle + 6)
          fail($sformatf("load %0d picked again in %0d, before its own miss was applied", u, cycle - 2));
      end
      default: fail($sformatf("op %0d issued again before its issue at %0d was judged", u, ops[u].last_issue));
    endcase
  endfunction

  // ISSUE CHECKS
  function automatic bit slot_free(int b, int when);
    int r = slot_last[b];
    return (r == NONE) || (loads[r].cycle + 8 < when);
  endfunction

  function automatic int needed_gap(int producer, int consumer_slice);
    int gap = ops[producer].lat;
    if (ops[producer].last_replay) gap = max2(gap, 9);
    if (ops[producer].slice != consumer_slice) gap = max2(gap, 4);
    return gap;
  endfunction

  function automatic void take_issues(logic [7:0] valid);
    int  uid_at [SLICES];
    bit  ok_at [SLICES];
    int  own_slot [SLICES];
    int  own_load [SLICES];

    // RECORD EVERY ISSUE OF THE CYCLE
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] payload;
      logic [17:0] vec;
      int u;
      ok_at[s] = 1'b0;
      own_slot[s] = NONE;
      own_load[s] = NONE;
      if (!valid[s]) continue;

      payload = iss_payload[32*s +: 32];
      vec = iss_vec[18*s +: 18];
      u = int'(payload[23:0]);
      if ($isunknown(payload) || u >= next_uid || !ops[u].sent || ops[u].lost) begin
        fail($sformatf("port %0d issues unknown payload %h", s, payload));
        continue;
      end
      if (payload !== payload_of(u)) fail($sformatf("port %0d payload %h, sent %h", s, payload, payload_of(u)));
      if (ops[u].done) begin
        fail($sformatf("port %0d issues op %0d after its completion", s, u));
        continue;
      end
      if (iss_class[3*s +: 3] !== ops[u].cls) fail($sformatf("port %0d op %0d class %0d, sent %0d", s, u, iss_class[3*s +: 3], ops[u].cls));
      if (iss_dst_valid[s] !== ops[u].has_dst)
        fail($sformatf("port %0d op %0d destination valid %b, sent %b", s, u, iss_dst_valid[s], ops[u].has_dst));
      else if (ops[u].has_dst && iss_dst[9*s +: 9] !== ops[u].tag)
        fail($sformatf("port %0d op %0d destination %0d, sent %0d", s, u, iss_dst[9*s +: 9], ops[u].tag));
      if (iss_src0[9*s +: 9] !== ops[u].src0_tag) fail($sformatf("port %0d op %0d source 0 tag %0d, sent %0d", s, u, iss_src0[9*s +: 9], ops[u].src0_tag));
      if (iss_src1[9*s +: 9] !== ops[u].src1_tag) fail($sformatf("port %0d op %0d source 1 tag %0d, sent %0d", s, u, iss_src1[9*s +: 9], ops[u].src1_tag));
      if (slice_class_of(s) != ops[u].pclass) fail($sformatf("op %0d of class %0d issued on port %0d", u, ops[u].cls, s));
      if (ops[u].issues > 0) begin
        if (ops[u].slice != s) fail($sformatf("op %0d issued on port %0d after port %0d", u, s, ops[u].slice));
        check_reissue(u, s);
        cnt_reissues++;
      end

      if (trace) $display("%0d issue port %0d op %0d class %0d vec %h sources %0d%s %0d%s", cycle, s, u, ops[u].cls, vec,
                          ops[u].src0, ops[u].src0_ready ? "r" : "", ops[u].src1, ops[u].src1_ready ? "r" : "");
      if (ops[u].issues == 0) unpicked[ops[u].pclass]--;
      if (ops[u].has_dst) begin
        recent_issues.push_back(u);
        if (recent_issues.size() > 32) void'(recent_issues.pop_front());
      end
      ops[u].issues++;
      if (ops[u].first_issue == NONE) ops[u].first_issue = cycle;
      ops[u].last_issue = cycle;
      ops[u].slice = s;
      ops[u].last_vec = vec;
      ops[u].last_load = NONE;
      ops[u].judgment = JUDGE_NONE;
      ops[u].last_replay = ops[u].rearmed;
      ops[u].rearmed = 1'b0;
      uid_at[s] = u;
      ok_at[s] = 1'b1;

      // A load adds exactly one slot of its own port, one that no load in flight holds
      if (ops[u].cls == CLS_LOAD) begin
        int port = s - 4;
        int found = 0;
        for (int k = 0; k < PORT_SLOTS; k++) begin
          int b = PORT_SLOTS * port + k;
          if (vec[b] && slot_free(b, cycle)) begin
            own_slot[s] = b;
            found++;
          end
        end
        if (found != 1) begin
          fail($sformatf("load %0d on port %0d has vector %h with %0d free slots of its port", u, s, vec, found));
          own_slot[s] = NONE;
        end
        if (own_slot[s] != NONE && iss_slot[4*port +: 4] !== 4'(own_slot[s] - PORT_SLOTS * port))
          fail($sformatf("load %0d on port %0d shows slot %0d, its vector %h holds slot %0d", u, s, iss_slot[4*port +: 4], vec, own_slot[s]));
        if (own_slot[s] != NONE) begin
          int li = next_load;
          if (li >= MAX_LOADS) begin
            fail("bench ran out of load records");
            finish_run();
          end
          next_load++;
          loads[li].uid = u;
          loads[li].cycle = cycle;
          loads[li].port = port;
          loads[li].slot = own_slot[s];
          loads[li].verdict = VERDICT_PENDING;
          loads[li].miss_id = NONE;
          loads[li].replay = ops[u].last_replay;
          loads[li].held = 1'b0;
          loads[li].discarded = 1'b0;
          loads[li].fill_cycle = NONE;
          own_load[s] = li;
          ops[u].last_load = li;
          if (ops[u].first_load == NONE) ops[u].first_load = li;
          slot_last[own_slot[s]] = li;
          report_queue.push_back(li);
        end
      end
    end

    // RESOLVE VECTORS AND CHECK PRODUCERS
    for (int s = 0; s < SLICES; s++) begin
      int u;
      logic [17:0] vec;
      logic [17:0] expected;
      if (!ok_at[s]) continue;
      u = uid_at[s];
      vec = ops[u].last_vec;
      expected = '0;

      for (int b = 0; b < SLOTS; b++) begin
        op_refs[u][b] = NONE;
        if (!vec[b]) continue;
        if (b == own_slot[s]) begin
          op_refs[u][b] = own_load[s];
          expected[b] = 1'b1;
          continue;
        end
        if (slot_last[b] == NONE || loads[slot_last[b]].cycle >= cycle || loads[slot_last[b]].cycle + 8 < cycle) begin
          fail($sformatf("op %0d on port %0d: vector bit %0d names no load in flight", u, s, b));
          continue;
        end
        op_refs[u][b] = slot_last[b];
      end

      for (int k = 0; k < 2; k++) begin
        int p = (k == 0) ? ops[u].src0 : ops[u].src1;
        bit ready = (k == 0) ? ops[u].src0_ready : ops[u].src1_ready;
        if (p == NONE || ready) continue;
        if (ops[p].issues == 0 || ops[p].last_issue == NONE) begin
          fail($sformatf("op %0d issued before its producer %0d", u, p));
          continue;
        end
        if (cycle < ops[p].last_issue + needed_gap(p, s))
          fail($sformatf("op %0d on port %0d issued %0d cycles after producer %0d on port %0d (at least %0d)",
                         u, s, cycle - ops[p].last_issue, p, ops[p].slice, needed_gap(p, s)));

        // The producer's unresolved slots pass to the consumer, and a cancelled pick wakes nothing
        for (int b = 0; b < SLOTS; b++) begin
          int r;
          if (!ops[p].last_vec[b]) continue;
          r = op_refs[p][b];
          if (r == NONE) continue;
          // A verdict applied in the consumer's pick cycle reaches its issue
          // register too: a hit clears the bit there, a miss keeps it.
          if (cycle - 2 < loads[r].cycle + 6 ||
              (cycle - 2 == loads[r].cycle + 6 && loads[r].verdict == VERDICT_MISS)) begin
            expected[b] = 1'b1;
            if (vec[b] && op_refs[u][b] != r) fail($sformatf("op %0d: bit %0d names another load than its producer's", u, b));
          end else if (loads[r].verdict == VERDICT_MISS) begin
            fail($sformatf("op %0d on port %0d woken by producer %0d whose issue at %0d was cancelled by slot %0d",
                           u, s, p, ops[p].last_issue, b));
          end
        end
      end

      if (vec !== expected)
        fail($sformatf("op %0d on port %0d vector %h, expected %h (producers %0d at %0d with %h, %0d at %0d with %h)",
                       u, s, vec, expected,
                       ops[u].src0, (ops[u].src0 == NONE) ? NONE : ops[ops[u].src0].last_issue,
                       (ops[u].src0 == NONE) ? 18'h0 : ops[ops[u].src0].last_vec,
                       ops[u].src1, (ops[u].src1 == NONE) ? NONE : ops[ops[u].src1].last_issue,
                       (ops[u].src1 == NONE) ? 18'h0 : ops[ops[u].src1].last_vec));
      if (own_load[s] != NONE) begin
        for (int b = 0; b < SLOTS; b++) load_refs[own_load[s]][b] = op_refs[u][b];
      end
    end

    // JUDGE EVERY ISSUE OF THE CYCLE
    for (int s = 0; s < SLICES; s++) begin
      int judgment;
      if (!ok_at[s]) continue;
      judgment = judge(uid_at[s], cycle);
      set_judgment(uid_at[s], judgment);
      if (judgment == JUDGE_PENDING) judge_queue.push_back(uid_at[s]);
    end

    // A new load of a slot ends the report kept for its previous load
    for (int s = 4; s < 6; s++) begin
      if (own_slot[s] == NONE) continue;
      exec_report[own_slot[s]] = VERDICT_PENDING;
      exec_report_load[own_slot[s]] = own_load[s];
    end
  endfunction

  // COMPLETION CHECKS
  function automatic void complete_op(int u, int s, int when);
    if (ops[u].issues == 0) begin
      fail($sformatf("op %0d completes before it was issued", u));
    end else begin
      if (ops[u].slice != s) fail($sformatf("op %0d issued on port %0d completes in slice %0d", u, ops[u].slice, s));
      if (when < ops[u].last_issue + ops[u].lat)
        fail($sformatf("op %0d completes %0d cycles after its issue, latency %0d", u, when - ops[u].last_issue, ops[u].lat));
      if (ops[u].judgment != JUDGE_EXECUTE)
        fail($sformatf("op %0d completes although the execution side %s its issue at %0d", u,
                       text_if(ops[u].judgment == JUDGE_DISCARD, "discarded", "has not judged"), ops[u].last_issue));
      for (int b = 0; b < SLOTS; b++) begin
        int r = op_refs[u][b];
        if (r == NONE) continue;
        if (loads[r].verdict == VERDICT_MISS || loads[r].verdict == VERDICT_PENDING)
          fail($sformatf("op %0d completes although slot %0d of its last issue %s", u, b,
                         text_if(loads[r].verdict == VERDICT_MISS, "missed", "has no verdict")));
        else if (when <= loads[r].cycle + 6)
          fail($sformatf("op %0d completes before the hit of slot %0d is applied", u, b));
      end
      for (int k = 0; k < 2; k++) begin
        int p = (k == 0) ? ops[u].src0 : ops[u].src1;
        bit ready = (k == 0) ? ops[u].src0_ready : ops[u].src1_ready;
        if (p == NONE || ready || ops[p].last_issue == NONE) continue;
        if (ops[u].last_issue < ops[p].last_issue + needed_gap(p, ops[u].slice))
          fail($sformatf("op %0d completes on its issue at %0d, before producer %0d's last issue at %0d allows",
                         u, ops[u].last_issue, p, ops[p].last_issue));
      end
    end
    if (trace) $display("%0d done slice %0d op %0d%s", when, s, u, text_if(ops[u].has_dst, "", " without a destination"));
    ops[u].done = 1'b1;
    ops[u].done_cycle = when;
    inflight[ops[u].pclass]--;
    cnt_completions++;
  endfunction

  function automatic void take_completions(logic [7:0] valid);
    for (int s = 0; s < SLICES; s++) begin
      logic [8:0] tag;
      int u;
      if (!valid[s]) continue;
      tag = disp_done_tag[9*s +: 9];
      if ($isunknown(tag)) begin
        fail($sformatf("slice %0d completion tag unknown", s));
        continue;
      end
      u = tag_owner[tag];
      if (u == NONE) begin
        fail($sformatf("slice %0d completes tag %0d with no op in flight", s, tag));
        continue;
      end
      if (int'(tag) == watch_tag) watch_count++;
      complete_op(u, s, cycle);
      tag_owner[tag] = NONE;
      tag_free.push_back(int'(tag));
    end
  endfunction

  // Ops without a destination complete unseen. The cycle model names them one
  // cycle later, and each must match a credit returned in its cycle.
  function automatic void take_quiet_completions();
    while (model.quiet_uid.size() > 0 && model.quiet_cycle[0] < cycle) begin
      int u = model.quiet_uid.pop_front();
      int when = model.quiet_cycle.pop_front();
      if (u >= next_uid || !ops[u].sent || ops[u].lost || ops[u].done || ops[u].has_dst) begin
        fail($sformatf("op %0d completes in %0d without a destination, but no such op is in flight", u, when));
        continue;
      end
      if (quiet_credits[ops[u].pclass] <= 0) begin
        fail($sformatf("op %0d completes in %0d without a destination, but its credit did not come back", u, when));
        continue;
      end
      quiet_credits[ops[u].pclass]--;
      cnt_quiet++;
      complete_op(u, ops[u].slice, when);

      // The counter history of the cycles already recorded includes this completion
      for (int c = max2(when, cycle - 255); c < cycle; c++) count_history[3][c % 256]++;
    end
  endfunction

  // MONITOR ONE CYCLE
  function automatic void monitor_cycle();
    logic [7:0] iv = iss_valid;
    logic [7:0] dv = disp_done_valid;
    int returned [4];
    int expected [4];

    if (shift_active) return;

    // CORE RESET
    if (rst_core_n !== 1'b1) begin
      if (core_state != CORE_RESET) begin
        flush_model();
        core_state = CORE_RESET;
        reset_cycle = cycle;
      end
      if (cycle - reset_cycle >= RESET_GRACE) begin
        if (iv !== '0 || dv !== '0)
          fail($sformatf("issue %h or completion %h while the core is in reset", iv, dv));
        if (disp_credit_alu !== '0 || disp_credit_load !== '0 || disp_credit_store !== '0 || disp_credit_complex !== '0)
          fail("credits returned while the core is in reset");
      end
      return;
    end
    if (core_state == CORE_RESET) begin
      core_state = CORE_WAIT;
      release_cycle = cycle;
    end

    // INITIAL CREDITS
    if (core_state == CORE_WAIT) begin
      if (iv !== '0 || dv !== '0) fail($sformatf("issue %h or completion %h before the initial credits", iv, dv));
      if (disp_credit_alu !== '0 || disp_credit_load !== '0 || disp_credit_store !== '0 || disp_credit_complex !== '0) begin
        int e = int'(disp_credit_store);
        if (release_edges != 3) fail($sformatf("initial credits %0d rising edges after the core reset ends, expected 3", release_edges));
        if (e < 24 || e > 36 || disp_credit_complex != 8'(e) || disp_credit_load != 8'(2*e) || disp_credit_alu != 8'(4*e))
          fail($sformatf("initial credits %0d %0d %0d %0d do not match one entry count",
                         disp_credit_alu, disp_credit_load, disp_credit_store, disp_credit_complex));
        if (entries != 0 && e != entries) fail($sformatf("entry count %0d after reset, %0d before", e, entries));
        entries = e;
        capacity[PC_ALU] = 4 * e;
        capacity[PC_LOAD] = 2 * e;
        capacity[PC_STORE] = e;
        capacity[PC_COMPLEX] = e;
        for (int c = 0; c < 4; c++) credits[c] = capacity[c];
        core_state = CORE_RUN;
      end else if (cycle - release_cycle > CREDIT_WAIT) begin
        fail("no initial credits after the core reset");
        release_cycle = cycle;
      end
      return;
    end

    // RUN
    if ($isunknown(iv) || $isunknown(dv)) begin
      fail($sformatf("unknown valid: issue %b completion %b", iv, dv));
      return;
    end
    expected[PC_ALU] = count_ones({28'd0, dv[3:0]});
    expected[PC_LOAD] = count_ones({30'd0, dv[5:4]});
    expected[PC_STORE] = dv[6] ? 1 : 0;
    expected[PC_COMPLEX] = dv[7] ? 1 : 0;
    returned[PC_ALU] = int'(disp_credit_alu);
    returned[PC_LOAD] = int'(disp_credit_load);
    returned[PC_STORE] = int'(disp_credit_store);
    returned[PC_COMPLEX] = int'(disp_credit_complex);
    // Credits beyond the completions on disp_done_ belong to ops without a destination
    for (int c = 0; c < 4; c++) begin
      if (returned[c] < expected[c])
        fail($sformatf("port class %0d returns %0d credits for %0d completions", c, returned[c], expected[c]));
      quiet_credits_now[c] = max2(returned[c] - expected[c], 0);
      quiet_credits[c] += quiet_credits_now[c];
      credits[c] += returned[c];
    end

    judge_waiting();
    take_issues(iv);
    take_completions(dv);
    take_quiet_completions();

    for (int c = 0; c < 4; c++) begin
      if (quiet_credits[c] > quiet_credits_now[c]) begin
        fail($sformatf("port class %0d returned %0d credits with no completion", c, quiet_credits[c] - quiet_credits_now[c]));
        quiet_credits[c] = quiet_credits_now[c];
      end
      if (credits[c] + inflight[c] - quiet_credits[c] != capacity[c]) begin
        fail($sformatf("port class %0d: %0d credits and %0d in flight, capacity %0d", c, credits[c], inflight[c], capacity[c]));
        credits[c] = capacity[c] - inflight[c] + quiet_credits[c];
      end
    end

    if (stretch_on) note_stretch(iv);
    cnt_picks += count_ones({24'd0, iv});
    last_issues = count_ones({24'd0, iv});
    count_history[0][cycle % 256] = cnt_picks;
    count_history[1][cycle % 256] = cnt_misses;
    count_history[2][cycle % 256] = cnt_fills;
    count_history[3][cycle % 256] = cnt_completions;
    if (count_ones({24'd0, iv}) > peak_picks) peak_picks = count_ones({24'd0, iv});
    if (window_on) begin
      window_cycles++;
      window_picks += count_ones({24'd0, iv});
    end
  endfunction

  function automatic void note_stretch(logic [7:0] iv);
    if (iv != 8'hFF) begin
      run_first = NONE;
      return;
    end
    if (run_first == NONE) begin
      run_first = cycle;
      run_picks = cnt_picks;
      run_start_ns = $realtime - 0.75 * core_period_ns;
    end
    if (cycle - 2 >= run_first && (stretch_first == NONE || cycle - 2 - run_first > stretch_last - stretch_first)) begin
      stretch_first = run_first;
      stretch_last = cycle - 2;
      stretch_picks = cnt_picks - last_issues - run_picks;
      stretch_start_ns = run_start_ns;
    end
  endfunction

  // One process drives the inputs of a cycle from what was seen before it, then samples its outputs
  always @(negedge clk_core) begin
    cycle++;
    drive_cycle();
    monitor_cycle();
    model_run = core_state == CORE_RUN && !shift_active;
    if (cycle > max_cycles) begin
      fail("watchdog: run exceeded its cycle budget");
      finish_run();
    end
  end

  // WAITING
  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  function automatic bit idle();
    int busy = 0;
    for (int c = 0; c < 4; c++) busy += inflight[c];
    return core_state == CORE_RUN && dq_uid.size() == 0 && busy == 0 && fill_due.size() == 0 && report_queue.size() == 0;
  endfunction

  task automatic drain(int limit = 3000);
    int start = cycle;
    stream_mode = STREAM_OFF;
    while (!idle()) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        int shown = 0;
        fail($sformatf("drain timed out: %0d queued, %0d %0d %0d %0d in flight, %0d fills pending",
                       dq_uid.size(), inflight[0], inflight[1], inflight[2], inflight[3], fill_due.size()));
        for (int u = 0; u < next_uid && shown < 8; u++) begin
          if (ops[u].sent && !ops[u].done && !ops[u].lost) begin
            $display("  stuck op %0d class %0d tag %0d sent %0d issues %0d last %0d port %0d vec %h sources %0d%s %0d%s",
                     u, ops[u].cls, ops[u].tag, ops[u].sent_cycle, ops[u].issues, ops[u].last_issue, ops[u].slice,
                     ops[u].last_vec, ops[u].src0, ops[u].src0_ready ? "r" : "", ops[u].src1, ops[u].src1_ready ? "r" : "");
            shown++;
          end
        end
        finish_run();
      end
    end
    cycles(20);
  endtask

  task automatic wait_run(int limit);
    int start = cycle;
    while (core_state != CORE_RUN) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail("core did not leave reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_sent(int limit = 2000);
    int start = cycle;
    while (dq_uid.size() > 0) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail("directed ops were not sent for lack of credits");
        finish_run();
      end
    end
  endtask

  // AHB-LITE MASTER
  function automatic bit core_register(logic [11:0] addr);
    return addr >= REG_LATENCY && addr <= REG_OCC0 + 12'h01C;
  endfunction

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, input logic [1:0] trans,
                            output logic [31:0] rdata, output int resp, output int waits);
    bit first_error = 1'b0;
    waits = 0;
    rdata = '0;
    @(negedge clk_fabric);
    if (rst_fabric_n !== 1'b1) begin
      resp = RESP_ABORTED;
      return;
    end
    if (ahb_hreadyout !== 1'b1) fail("slave not ready before an address phase");

    // ADDRESS PHASE
    ahb_hsel = 1'b1;
    ahb_htrans = trans;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    @(negedge clk_fabric);

    // DATA PHASE
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    forever begin
      if (rst_fabric_n !== 1'b1) begin
        resp = RESP_ABORTED;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata = ahb_hrdata;
        resp = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("HRESP unknown at the end of a transfer");
        if (resp == RESP_ERROR && !first_error) fail($sformatf("ERROR at %h without its first cycle", addr));
        if (resp == RESP_OKAY && first_error) fail($sformatf("OKAY at %h after a first ERROR cycle", addr));
        break;
      end
      if (ahb_hresp === 1'b1) begin
        if (first_error) fail($sformatf("ERROR at %h held low HREADYOUT for two cycles", addr));
        first_error = 1'b1;
      end else if (first_error) begin
        fail($sformatf("first ERROR cycle at %h not followed by the second", addr));
      end
      waits++;
      if (waits > 60) begin
        fail($sformatf("transfer at %h hangs", addr));
        resp = RESP_HUNG;
        return;
      end
      @(negedge clk_fabric);
    end
    ahb_hwdata = '0;
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int waits;
    ahb_access(1'b0, addr, 3'd2, 32'h0, 2'b10, data, resp, waits);
    if (resp == RESP_OKAY && !core_register(addr) && waits != 0) fail($sformatf("read of %h took %0d wait states", addr, waits));
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, output int resp);
    logic [31:0] unused;
    int waits;
    ahb_access(1'b1, addr, 3'd2, data, 2'b10, unused, resp, waits);
    if (resp == RESP_OKAY && !core_register(addr) && waits != 0) fail($sformatf("write of %h took %0d wait states", addr, waits));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    int resp;
    ahb_read(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("%s: read of %h gives response %0d", what, addr, resp));
    else if (data !== value) fail($sformatf("%s: read of %h gives %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input string what);
    int resp;
    ahb_write(addr, value, resp);
    if (resp != RESP_OKAY) fail($sformatf("%s: write of %h gives response %0d", what, addr, resp));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    int resp;
    int waits;
    ahb_access(write, addr, size, 32'h0000_0000, 2'b10, data, resp, waits);
    if (resp != RESP_ERROR) fail($sformatf("%s: access to %h size %0d gives response %0d, expected ERROR", what, addr, size, resp));
  endtask

  // Write the latency table while no op is in flight, and wait until later sends use it
  task automatic set_latency(logic [31:0] value);
    expect_write(REG_LATENCY, value, "latency write");
    lat_table = value;
    expect_read(REG_LATENCY, value, "latency read-back");
    cycles(4);
  endtask

  task automatic wait_status_clear(int limit = 40);
    logic [31:0] data;
    int resp;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_STATUS, data, resp);
      if (resp == RESP_OKAY && data === 32'h0) return;
    end
    fail("STATUS still shows the core in reset");
  endtask

  // An OCC value must match the model at some cycle of the read, allowing for the crossing
  task automatic check_occ(int s, logic [31:0] data, int first);
    if (!model.occ_seen(s, int'(data[5:0]), int'(data[13:8]), first - 8, cycle))
      fail($sformatf("OCC%0d reads %0d valid, %0d poisoned, which the slice did not hold from cycle %0d", s,
                     data[5:0], data[13:8], first - 8));
  endtask

  task automatic read_occ(output int used [SLICES], output int poisoned [SLICES]);
    logic [31:0] data;
    int resp;
    int first;
    for (int s = 0; s < SLICES; s++) begin
      first = cycle;
      ahb_read(REG_OCC0 + 12'(4 * s), data, resp);
      if (resp != RESP_OKAY) fail($sformatf("OCC%0d read gives response %0d", s, resp));
      else check_occ(s, data, first);
      if ((data & ~32'h0000_3F3F) != 0) fail($sformatf("OCC%0d has bits outside its fields: %h", s, data));
      used[s] = int'(data[5:0]);
      poisoned[s] = int'(data[13:8]);
      if (used[s] > entries) fail($sformatf("OCC%0d shows %0d valid entries of %0d", s, used[s], entries));
      if (poisoned[s] > used[s]) fail($sformatf("OCC%0d shows %0d poisoned of %0d valid", s, poisoned[s], used[s]));
    end
  endtask

  task automatic check_counters(string what);
    expect_read(REG_PICKS, 32'(cnt_picks), {what, " PICKS"});
    expect_read(REG_MISSES, 32'(cnt_misses), {what, " MISSES"});
    expect_read(REG_FILLS, 32'(cnt_fills), {what, " FILLS"});
    expect_read(REG_COMPLETIONS, 32'(cnt_completions), {what, " COMPLETIONS"});
  endtask

  task automatic clear_counters();
    expect_write(REG_CONTROL, 32'h1, "counter clear");
    cnt_picks = 0;
    cnt_misses = 0;
    cnt_fills = 0;
    cnt_completions = 0;
  endtask

  // RESET SEQUENCES
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    cycles(16);
    @(negedge clk_core);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    wait_run(40);
    wait_status_clear();
  endtask

  // CHAIN LINKS
  function automatic void link(int producer, int consumer);
    link_producer.push_back(producer);
    link_consumer.push_back(consumer);
  endfunction

  // Checks gaps of links whose consumer waits only on its producer and reached its entry in time
  function automatic void check_links(bit exact);
    while (link_producer.size() > 0) begin
      int p = link_producer.pop_front();
      int c = link_consumer.pop_front();
      int gap = ops[c].last_issue - ops[p].last_issue;
      int want = needed_gap(p, ops[c].slice);
      bit same = ops[c].slice == ops[p].slice;
      if (ops[p].issues != 1 || ops[c].issues != 1) begin
        fail($sformatf("chain ops %0d and %0d issued %0d and %0d times", p, c, ops[p].issues, ops[c].issues));
        continue;
      end
      if (exact && gap != want)
        fail($sformatf("op %0d on port %0d issued %0d cycles after producer %0d on port %0d, expected %0d",
                       c, ops[c].slice, gap, p, ops[p].slice, want));
      if (ops[p].lat == 1) begin
        if (same && gap > local_gap_max) local_gap_max = gap;
        if (!same && gap > remote_gap_max) remote_gap_max = gap;
      end
    end
  endfunction

  // A chain of ops of alternating classes, sent per_group to a cycle, each waiting on the previous
  task automatic chain(logic [2:0] first_class, logic [2:0] second_class, int length, int per_group, int head = NONE);
    int previous = head;
    for (int i = 0; i < length; i++) begin
      int u = new_op((i % 2 == 0) ? first_class : second_class, previous);
      if (previous != NONE) link(previous, u);
      add(u);
      if ((i + 1) % per_group == 0) next_group();
      previous = u;
    end
    next_group();
    wait_sent();
    drain();
    check_links(1'b1);
  endtask

  // TESTS
  task automatic test_sustained();
    real figure;
    stream_mode = STREAM_SUSTAINED;
    cycles(100);
    window_picks = 0;
    window_cycles = 0;
    window_on = 1'b1;
    cycles(2000);
    window_on = 1'b0;
    drain();
    figure = real'(window_picks) / real'(window_cycles);
    $display("sustained window: %0d picks in %0d cycles, %0d ops sent, %0d without a destination", window_picks, window_cycles,
             next_uid, cnt_quiet);
    $display("FIGURE sustained_picks_per_cycle %0.3f", figure);
  endtask

  // Every entry of every slice, in a random mix of classes, less one load entry for the blocker
  function automatic void mixed_classes(output logic [2:0] order [$]);
    logic [2:0] classes [$];
    for (int i = 0; i < 4 * entries; i++) classes.push_back(3'(i % 4));
    for (int i = 0; i < 2 * entries - 1; i++) classes.push_back(CLS_LOAD);
    for (int i = 0; i < entries; i++) classes.push_back(CLS_STORE);
    for (int i = 0; i < entries; i++) classes.push_back((i % 3 == 0) ? CLS_DIV : CLS_MUL);

    // Interleave the classes so every group of six has a mix
    order.delete();
    while (classes.size() > 0) begin
      int pick = rand_below(classes.size());
      order.push_back(classes[pick]);
      classes.delete(pick);
    end
  endfunction

  // Sends the ops in groups of six behind the blocker. With quiet_parity set,
  // the ops of each port class whose count has that parity carry no destination.
  task automatic fill_in_order(int blocker, logic [2:0] order [$], int quiet_parity = NONE);
    int seen [4];
    for (int c = 0; c < 4; c++) seen[c] = 0;
    foreach (order[i]) begin
      int u = new_op(order[i], blocker);
      int pc = port_class_of(order[i]);
      if (quiet_parity != NONE && seen[pc] % 2 == quiet_parity) ops[u].has_dst = 1'b0;
      seen[pc]++;
      add(u);
      if ((i + 1) % LANES == 0) next_group();
    end
    next_group();
    wait_sent();
  endtask

  task automatic fill_all_slices(int blocker);
    logic [2:0] order [$];
    mixed_classes(order);
    fill_in_order(blocker, order);
  endtask

  task automatic test_peak();
    int blocker;
    int used [SLICES];
    int poisoned [SLICES];

    blocker = new_op(CLS_LOAD);
    ops[blocker].miss_plan = 1;
    ops[blocker].fill_delay = NONE;
    add(blocker);
    next_group();
    cycles(24);
    fill_all_slices(blocker);
    cycles(20);
    read_occ(used, poisoned);
    for (int s = 0; s < SLICES; s++) begin
      if (used[s] != entries) fail($sformatf("slice %0d holds %0d of %0d entries before the release", s, used[s], entries));
    end

    peak_picks = 0;
    release_fills();
    drain();
    $display("peak: blocker issued %0d times, %0d ops", ops[blocker].issues, next_uid);
    $display("FIGURE peak_picks_per_cycle %0d", peak_picks);
  endtask

  task automatic test_chains();
    // Store ops all sit in slice 6, so their links are local
    chain(CLS_STORE, CLS_STORE, 10, 6);
    // A consumer sent one cycle after its producer into the same slice
    chain(CLS_STORE, CLS_STORE, 6, 1);
    // ALU chains may spread over the ALU slices
    chain(CLS_ALU, CLS_SHIFT, 12, 6);
    chain(CLS_MOVE, CLS_BRANCH, 6, 1);
    // Every link crosses between an ALU slice and the store slice
    chain(CLS_ALU, CLS_STORE, 8, 6);
    chain(CLS_STORE, CLS_ALU, 6, 1);
    // Longer latencies
    chain(CLS_MUL, CLS_MUL, 4, 4);
    chain(CLS_DIV, CLS_STORE, 3, 3);

    if (local_gap_max < 0 || remote_gap_max < 0) fail("chains gave no local or no remote single-cycle link");
    $display("FIGURE local_dependent_gap_cycles %0d", local_gap_max);
    $display("FIGURE remote_dependent_gap_cycles %0d", remote_gap_max);
  endtask

  task automatic single_miss(int fill_delay, int dependents);
    int x = new_op(CLS_LOAD);
    ops[x].miss_plan = 1;
    ops[x].fill_delay = fill_delay;
    add(x);
    for (int i = 0; i < dependents; i++) add(new_op((i % 2 == 0) ? CLS_ALU : CLS_STORE, x));
    next_group();
    wait_sent();
    drain();
    if (ops[x].issues != 2 || !ops[x].last_replay)
      fail($sformatf("missed load %0d with fill after %0d cycles issued %0d times", x, fill_delay, ops[x].issues));
  endtask

  task automatic test_replay();
    int x;
    int y;
    int a [8];
    int s [8];
    int chain_issues;

    // Chains of loads that hit, where dependents carry the slots of loads not yet confirmed
    chain(CLS_LOAD, CLS_LOAD, 4, 4);
    chain(CLS_LOAD, CLS_ALU, 6, 6);

    // A load with ready sources misses, is filled, replayed and completes once
    single_miss(6, 0);
    single_miss(30, 0);

    // Fills in the cycle of the miss report and the two cycles after
    single_miss(0, 2);
    single_miss(1, 2);
    single_miss(2, 2);

    // A chain of dependents over two slices, picking in every cycle up to the verdict
    x = new_op(CLS_LOAD);
    ops[x].miss_plan = 1;
    ops[x].fill_delay = 12;
    add(x);
    for (int i = 0; i < 8; i++) begin
      a[i] = new_op(CLS_ALU, (i == 0) ? x : a[i-1]);
      add(a[i]);
      if (i == 4) next_group();
    end
    for (int i = 0; i < 8; i++) begin
      s[i] = new_op(CLS_STORE, a[i]);
      add(s[i]);
      if (i == 2) next_group();
    end
    y = new_op(CLS_LOAD, a[1]);
    add(y);
    next_group();
    add(new_op(CLS_MUL, a[2], y));
    next_group();
    wait_sent();
    drain();
    chain_issues = 0;
    for (int i = 0; i < 8; i++) chain_issues += ops[a[i]].issues + ops[s[i]].issues;
    $display("replay chain: load issued %0d times, 16 dependents issued %0d times", ops[x].issues, chain_issues);
    if (ops[a[0]].issues < 2) fail("first dependent of the missed load was not picked speculatively");

    // A load that misses after being cancelled by its producer's miss does not hold its identifier
    x = new_op(CLS_LOAD);
    ops[x].miss_plan = 1;
    ops[x].fill_delay = 15;
    y = new_op(CLS_LOAD, x);
    ops[y].miss_plan = 1;
    ops[y].fill_delay = 3;
    add(x);
    add(y);
    add(new_op(CLS_ALU, y));
    add(new_op(CLS_ALU, x, y));
    next_group();
    wait_sent();
    drain();

    // Two loads that miss together, filled in the other order
    x = new_op(CLS_LOAD);
    y = new_op(CLS_LOAD);
    ops[x].miss_plan = 1;
    ops[x].fill_delay = 14;
    ops[y].miss_plan = 1;
    ops[y].fill_delay = 5;
    add(x);
    add(y);
    add(new_op(CLS_ALU, x, y));
    add(new_op(CLS_STORE, y));
    add(new_op(CLS_MUL, x));
    next_group();
    wait_sent();
    drain();

    // Spurious reports and stale fills while other traffic flows
    clear_counters();
    inject_report[0] = 3;
    inject_report[1] = 3;
    inject_fill = 3;
    for (int i = 0; i < 12; i++) begin
      add(new_op(CLS_ALU));
      add(new_op(CLS_STORE));
      next_group();
    end
    wait_sent();
    cycles(10);
    single_miss(4, 3);
    inject_report[0] = 0;
    inject_report[1] = 0;
    inject_fill = 0;
    check_counters("after spurious reports");

    // Misses back to back on both ports
    for (int i = 0; i < 6; i++) begin
      x = new_op(CLS_LOAD);
      ops[x].miss_plan = (i % 2 == 0) ? 1 : 0;
      ops[x].fill_delay = i;
      add(x);
      add(new_op(CLS_ALU, x));
      add(new_op(CLS_LOAD, x));
      next_group();
    end
    wait_sent();
    drain();
  endtask

  // A DIV woken by a load A is picked 4+older cycles after A, so it reaches
  // iss_ with A's slot after A's hit report. The load that takes A's slot next
  // misses while the DIV executes, and must not cancel it.
  task automatic stale_one(int older);
    int a;
    int m;
    int la;
    int lb;
    int slot;

    a = new_op(CLS_LOAD);
    add(a);
    add(new_op(CLS_LOAD));
    for (int i = 0; i < older; i++) add(new_op(CLS_MUL, a));
    m = new_op(CLS_DIV, a);
    add(m);
    next_group();

    // Two loads a cycle go to the two load slices in turn, so A's port picks a
    // load in every cycle and its tenth load finds only A's slot free.
    for (int g = 0; g < 9; g++) begin
      add(new_op(CLS_LOAD));
      add(new_op(CLS_LOAD));
      next_group();
    end
    while (ops[a].issues == 0) @(posedge clk_core);
    la = ops[a].first_load;
    stale_port = loads[la].port;
    stale_slot = loads[la].slot;
    stale_after = loads[la].cycle;
    stale_victim = NONE;
    wait_sent();
    drain();
    stale_port = NONE;

    slot = PORT_SLOTS * loads[la].port + loads[la].slot;
    lb = stale_victim;
    if (lb == NONE) begin
      fail($sformatf("stale_slot %0d: no later load took slot %0d of load %0d", older, slot, a));
      return;
    end
    $display("stale_slot %0d: A on iss_ at %0d slot %0d, M at %0d with vector %h, B (op %0d) at %0d misses, M completes at %0d",
             older, loads[la].cycle, slot, ops[m].first_issue, ops[m].last_vec, loads[lb].uid, loads[lb].cycle, ops[m].done_cycle);
    if (ops[a].issues != 1 || loads[la].verdict != VERDICT_HIT) fail($sformatf("stale_slot %0d: load A did not hit once", older));
    if (ops[m].first_issue - ops[a].first_issue != 4 + older)
      fail($sformatf("stale_slot %0d: M reached iss_ %0d cycles after A, planned %0d", older,
                     ops[m].first_issue - ops[a].first_issue, 4 + older));
    if (!ops[m].last_vec[slot]) fail($sformatf("stale_slot %0d: M carries no bit of slot %0d", older, slot));
    if (loads[lb].verdict != VERDICT_MISS || loads[lb].cycle + 6 >= ops[m].done_cycle)
      fail($sformatf("stale_slot %0d: B's miss was not applied while M executed", older));
    if (ops[m].issues != 1 || !ops[m].done || ops[m].judgment != JUDGE_EXECUTE)
      fail($sformatf("stale_slot %0d: M issued %0d times, judged %0d", older, ops[m].issues, ops[m].judgment));
  endtask

  task automatic test_stale_slot();
    for (int older = 0; older < 4; older++) stale_one(older);
  endtask

  // Pointer chase: B takes its address from A, is picked while A's verdict is
  // pending and is cancelled by A's miss.
  task automatic cancelled_round(int answer, int pairs);
    int a [$];
    int b [$];
    int cancelled [2];

    discarded_reports = answer;
    for (int i = 0; i < pairs; i++) begin
      int x = new_op(CLS_LOAD);
      int y = new_op(CLS_LOAD, x);
      ops[x].miss_plan = 1;
      ops[x].fill_delay = 6;

      // The fill for the cancelled load's own miss comes after the load was
      // picked again, which it must not wait for.
      ops[y].fill_delay = 24;
      add(x);
      add(y);
      next_group();
      a.push_back(x);
      b.push_back(y);
      wait_sent();
      cycles(7);
    end
    drain();
    discarded_reports = DISCARDED_REPORT;

    cancelled[0] = 0;
    cancelled[1] = 0;
    for (int i = 0; i < pairs; i++) begin
      int lb = ops[b[i]].first_load;
      if (ops[a[i]].slice != ops[b[i]].slice) fail($sformatf("cancelled_loads: ops %0d and %0d on two ports", a[i], b[i]));
      if (ops[a[i]].issues != 2 || !ops[a[i]].last_replay)
        fail($sformatf("cancelled_loads: load A %0d issued %0d times", a[i], ops[a[i]].issues));
      if (ops[b[i]].discards != 1 || ops[b[i]].issues != 2 || lb == NONE) begin
        fail($sformatf("cancelled_loads: load B %0d issued %0d times, %0d discarded", b[i], ops[b[i]].issues, ops[b[i]].discards));
        continue;
      end
      cancelled[ops[b[i]].slice - 4]++;
      if (answer == DISCARDED_SILENT && loads[lb].verdict != VERDICT_NONE)
        fail($sformatf("cancelled_loads: load B %0d was reported", b[i]));
      if (answer == DISCARDED_MISS) begin
        if (loads[lb].verdict != VERDICT_MISS || loads[lb].held)
          fail($sformatf("cancelled_loads: load B %0d was not reported as a miss of a cancelled load", b[i]));
        else if (loads[lb].fill_cycle == NONE || ops[b[i]].last_issue >= loads[lb].fill_cycle)
          fail($sformatf("cancelled_loads: load B %0d issued again at %0d, not before the fill of its own miss at %0d",
                         b[i], ops[b[i]].last_issue, loads[lb].fill_cycle));
      end
    end
    $display("cancelled_loads: answer %0d, %0d and %0d loads cancelled on ports 0 and 1", answer, cancelled[0], cancelled[1]);
    for (int p = 0; p < 2; p++) begin
      if (cancelled[p] <= PORT_SLOTS) fail($sformatf("cancelled_loads: only %0d cancelled loads on port %0d", cancelled[p], p));
    end
  endtask

  task automatic test_cancelled_loads();
    cancelled_round(DISCARDED_SILENT, 24);
    cancelled_round(DISCARDED_MISS, 24);
  endtask

  // Both load slices full behind a blocker, with half of the loads set to miss
  // and their fills due in the cycle of the report, so that the entry is
  // re-armed by a fill folded into its own verdict. A reader of each load
  // checks the replay's latency of at least nine. The second round sends
  // the same loads with the other half missing, which gives a miss to every
  // load entry but the blocker's, and keeps the miss identifiers from running out.
  task automatic test_deep_miss();
    int used [SLICES];
    int poisoned [SLICES];

    for (int parity = 0; parity < 2; parity++) begin
      int blocker = new_op(CLS_LOAD);
      int sent [$];
      int missed = 0;
      ops[blocker].miss_plan = 1;
      ops[blocker].fill_delay = NONE;
      add(blocker);
      next_group();
      cycles(24);
      for (int i = 0; i < 2 * entries - 1; i++) begin
        int u = new_op(CLS_LOAD, blocker);
        int reader = new_op(CLS_ALU, u);
        ops[u].miss_plan = (i % 2 == parity) ? 1 : 0;
        ops[u].fill_delay = 0;
        sent.push_back(u);
        add(u);
        add(reader);
        if ((i + 1) % (LANES / 2) == 0) next_group();
      end
      next_group();
      wait_sent();
      cycles(12);
      read_occ(used, poisoned);
      if (used[4] != entries || used[5] != entries)
        fail($sformatf("deep_miss: load slices hold %0d and %0d of %0d entries", used[4], used[5], entries));
      release_fills();
      drain();

      foreach (sent[i]) begin
        int u = sent[i];
        bit planned = i % 2 == parity;
        bit miss = ops[u].first_load != NONE && loads[ops[u].first_load].verdict == VERDICT_MISS;
        if (miss) missed++;
        if (planned && !miss) fail($sformatf("deep_miss: load %0d got no miss identifier", u));
        if (!ops[u].done || ops[u].issues != (miss ? 2 : 1) || ops[u].last_replay != miss)
          fail($sformatf("deep_miss: load %0d issued %0d times, %s", u, ops[u].issues, text_if(ops[u].done, "completed", "not completed")));
      end
      $display("deep_miss: %0d of %0d loads missed with the fill in the report cycle", missed, sent.size());
    end
  endtask

  // Waits until every op of the list has completed
  task automatic wait_done(int list [$], string what, int limit = 400);
    int start = cycle;
    foreach (list[i]) begin
      while (!ops[list[i]].done) begin
        @(posedge clk_core);
        if (cycle - start > limit) begin
          fail($sformatf("%s: op %0d issued %0d times and did not complete", what, list[i], ops[list[i]].issues));
          finish_run();
        end
      end
    end
  endtask

  function automatic void expect_once(int u, int port, string what);
    if (ops[u].issues != 1 || ops[u].slice != port)
      fail($sformatf("%s: op %0d issued %0d times on port %0d, planned once on port %0d", what, u, ops[u].issues,
                     ops[u].slice, port));
  endfunction

  // Both load slices fill with loads that wait with one source, the other
  // sent ready, on the oldest load of their slice, which waits on two DIVs
  // and is picked only after every load is written. Over two rounds every
  // entry but the first takes a local wake on each source.
  task automatic fill_round(int source);
    int first;
    int second;
    int head [2];
    int readers [$];
    int reader_port [$];

    first = new_op(CLS_DIV);
    second = new_op(CLS_DIV, first);
    add(first);
    add(second);
    for (int p = 0; p < 2; p++) begin
      head[p] = new_op(CLS_LOAD, second);
      add(head[p]);
      next_group();
    end

    // Equal groups go to slice 4 on a tie and then to slice 5
    for (int j = 0; j < entries - 1; j += LANES) begin
      for (int p = 0; p < 2; p++) begin
        for (int i = j; i < entries - 1 && i < j + LANES; i++) begin
          int u;
          if (source == 0) u = new_op(CLS_LOAD, head[p]);
          else u = new_op(CLS_LOAD, NONE, head[p]);
          readers.push_back(u);
          reader_port.push_back(4 + p);
          add(u);
        end
        next_group();
      end
    end
    wait_sent();
    drain();

    for (int p = 0; p < 2; p++) expect_once(head[p], 4 + p, "load_wakes");
    foreach (readers[i]) expect_once(readers[i], reader_port[i], "load_wakes");
  endtask

  // Load j of each load slice waits with one source on DIV j, and the DIVs
  // are picked in consecutive cycles, so that no load waits behind another
  // and each must reach iss_ exactly twelve cycles after its DIV. A remote
  // wake that comes early or late shows in every entry.
  task automatic stagger_round(int source);
    int divide [$];
    int readers [$];
    int reader_port [$];
    int reader_divide [$];

    for (int j = 0; j < entries; j += 3) begin
      for (int i = j; i < j + 3 && i < entries; i++) begin
        divide.push_back(new_op(CLS_DIV));
        add(divide[i]);
      end
      for (int p = 0; p < 2; p++) begin
        for (int i = j; i < j + 3 && i < entries; i++) begin
          int u;
          if (source == 0) u = new_op(CLS_LOAD, divide[i]);
          else u = new_op(CLS_LOAD, NONE, divide[i]);
          readers.push_back(u);
          reader_port.push_back(4 + p);
          reader_divide.push_back(divide[i]);
          add(u);
        end
        next_group();
      end
    end
    wait_sent();
    drain();

    foreach (readers[i]) begin
      int u = readers[i];
      int d = reader_divide[i];
      expect_once(u, reader_port[i], "load_wakes");
      if (ops[u].first_issue != ops[d].first_issue + needed_gap(d, ops[u].slice))
        fail($sformatf("load_wakes: load %0d on port %0d at %0d, %0d cycles after its DIV %0d, expected %0d", u,
                       ops[u].slice, ops[u].first_issue, ops[u].first_issue - ops[d].first_issue, d, needed_gap(d, ops[u].slice)));
    end
  endtask

  // Lane i of a group of six loads takes entry round+1+i of its slice, above
  // the loads parked behind the blocker, so that over the rounds each lane
  // meets most entries. Each load waits with both sources on one load of its
  // slice, either the round's head, which waits on a MUL, or the load of the
  // lane before it. A source that misses the pick is woken only by the
  // completion, which comes later.
  task automatic slide_round(int round, int blocker);
    int feed;
    int head [2];
    int lane_op [2][LANES];
    int members [$];

    feed = new_op(CLS_MUL);
    add(feed);
    members.push_back(feed);
    for (int p = 0; p < 2; p++) begin
      if (round >= 2) add(new_op(CLS_LOAD, blocker));
      head[p] = new_op(CLS_LOAD, feed);
      add(head[p]);
      members.push_back(head[p]);
      next_group();
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < LANES; i++) begin
        int producer = (i > 0 && (i + round) % 2 == 1) ? lane_op[p][i-1] : head[p];
        lane_op[p][i] = new_op(CLS_LOAD, producer, producer);
        add(lane_op[p][i]);
        members.push_back(lane_op[p][i]);
      end
      next_group();
    end
    wait_sent();
    wait_done(members, "load_wakes");

    for (int p = 0; p < 2; p++) begin
      expect_once(head[p], 4 + p, "load_wakes");
      for (int i = 0; i < LANES; i++) expect_once(lane_op[p][i], 4 + p, "load_wakes");
    end
  endtask

  task automatic test_load_wakes();
    int blocker;
    int rounds = entries - 6;

    for (int source = 0; source < 2; source++) begin
      fill_round(source);
      stagger_round(source);
    end

    // The blocker and one parked load hold entry 0 of each load slice from the second round on
    slide_round(0, NONE);
    blocker = new_op(CLS_LOAD);
    ops[blocker].miss_plan = 1;
    ops[blocker].fill_delay = NONE;
    add(blocker);
    next_group();
    while (ops[blocker].issues == 0) @(posedge clk_core);
    add(new_op(CLS_LOAD, blocker));
    next_group();
    wait_sent();
    for (int round = 1; round < rounds; round++) slide_round(round, blocker);
    release_fills();
    drain();
    if (ops[blocker].slice != 4) fail($sformatf("load_wakes: blocker issued on port %0d", ops[blocker].slice));
    $display("load_wakes: fill and staggered rounds on both sources, %0d rounds of six lanes in each load slice", rounds);
  endtask

  // Two loads, one on each load port, are picked in one cycle. Every slice
  // holds a reader of both, picked one cycle after an older reader of the
  // first, so its pick reaches the other slices at the edge at which both
  // hits are applied. The ops that these picks wake fill the rest of every
  // slice, and each names the readers of two other slices, so that every
  // slice takes such a wake from each of the seven others. None may carry
  // either slot. Each of the nine rounds puts one more load ahead of the two,
  // so that together they take every slot of both ports.
  function automatic int other_slice(int s, int n);
    int t = n % (SLICES - 1);
    return (t < s) ? t : t + 1;
  endfunction

  task automatic edge_round(int ahead);
    int divide [3];
    int load [2];
    int early [SLICES];
    int late [SLICES];
    int readers [$];
    int per = ahead + 1;
    int left [4];
    int taken [4];
    int issue;
    logic [17:0] edge_bits;

    for (int i = 0; i < 3; i++) begin
      divide[i] = new_op(CLS_DIV, (i == 0) ? NONE : divide[i-1]);
      add(divide[i]);
    end
    next_group();
    for (int j = 0; j < per; j += LANES) begin
      for (int p = 0; p < 2; p++) begin
        for (int i = j; i < per && i < j + LANES; i++) begin
          load[p] = new_op(CLS_LOAD, divide[2]);
          add(load[p]);
        end
        next_group();
      end
    end

    // Each pair goes to the slice of its class with the most free entries
    for (int g = 0; g < 4; g++) begin
      early[g] = new_op(3'(g), load[0]);
      late[g] = new_op(3'(g), load[0], load[1]);
      add(early[g]);
      add(late[g]);
      if (g < 2) begin
        early[4 + g] = new_op(CLS_LOAD, load[0]);
        late[4 + g] = new_op(CLS_LOAD, load[0], load[1]);
        early[6 + g] = new_op((g == 0) ? CLS_STORE : CLS_MUL, load[0]);
        late[6 + g] = new_op((g == 0) ? CLS_STORE : CLS_MUL, load[0], load[1]);
        add(early[4 + g]);
        add(late[4 + g]);
        add(early[6 + g]);
        add(late[6 + g]);
      end
      next_group();
    end

    // Four ALU and two load readers to a group while they last, then stores and MULs
    left[PC_ALU] = 4 * (entries - 2);
    left[PC_LOAD] = 2 * (entries - 2 - per);
    left[PC_STORE] = entries - 2;
    left[PC_COMPLEX] = entries - 5;
    for (int c = 0; c < 4; c++) taken[c] = 0;
    while (left[PC_ALU] + left[PC_LOAD] + left[PC_STORE] + left[PC_COMPLEX] > 0) begin
      for (int i = 0; i < LANES; i++) begin
        int c = (left[PC_ALU] > 0 || left[PC_LOAD] > 0) ? ((i < 4) ? PC_ALU : PC_LOAD) : ((i < 3) ? PC_STORE : PC_COMPLEX);
        int n = taken[c];
        int s;
        int rank;
        int u;
        if (left[c] == 0) continue;
        case (c)
          PC_ALU: begin
            s = (n / 4) % 4;
            rank = n / 16 + n % 4;
          end
          PC_LOAD: begin
            s = 4 + (n / 2) % 2;
            rank = n / 4 + n % 2;
          end
          PC_STORE: begin
            s = 6;
            rank = n;
          end
          default: begin
            s = 7;
            rank = n;
          end
        endcase
        u = new_op((c == PC_ALU) ? 3'(n % 4) : (c == PC_LOAD) ? CLS_LOAD : (c == PC_STORE) ? CLS_STORE : CLS_MUL,
                   late[other_slice(s, rank)], late[other_slice(s, rank + 3)]);
        readers.push_back(u);
        add(u);
        left[c]--;
        taken[c]++;
      end
      next_group();
    end
    wait_sent();
    drain();

    issue = ops[load[0]].first_issue;
    if (ops[load[0]].issues != 1 || ops[load[1]].issues != 1 || ops[load[0]].slice != 4 || ops[load[1]].slice != 5 ||
        ops[load[1]].first_issue != issue) begin
      fail($sformatf("hit_edge %0d: loads %0d and %0d on ports %0d and %0d at %0d and %0d, planned once in one cycle",
                     ahead, load[0], load[1], ops[load[0]].slice, ops[load[1]].slice, issue, ops[load[1]].first_issue));
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      if (ops[early[s]].issues != 1 || ops[late[s]].issues != 1 || ops[early[s]].slice != s || ops[late[s]].slice != s ||
          ops[early[s]].first_issue != issue + 4 || ops[late[s]].first_issue != issue + 5)
        fail($sformatf("hit_edge %0d: readers %0d and %0d on ports %0d and %0d at %0d and %0d, planned on port %0d at %0d and %0d",
                       ahead, early[s], late[s], ops[early[s]].slice, ops[late[s]].slice, ops[early[s]].first_issue,
                       ops[late[s]].first_issue, s, issue + 4, issue + 5));
    end
    edge_bits = '0;
    edge_bits[loads[ops[load[0]].first_load].slot] = 1'b1;
    edge_bits[loads[ops[load[1]].first_load].slot] = 1'b1;
    foreach (readers[i]) begin
      int u = readers[i];
      logic [17:0] rest = ops[u].last_vec;
      if (ops[u].cls == CLS_LOAD && ops[u].last_load != NONE) rest[loads[ops[u].last_load].slot] = 1'b0;
      if (ops[u].issues != 1 || (rest & edge_bits) != '0)
        fail($sformatf("hit_edge %0d: op %0d on port %0d issued %0d times, vector %h", ahead, u, ops[u].slice,
                       ops[u].issues, ops[u].last_vec));
    end
    $display("hit_edge: loads on iss_ at %0d with slots %0d and %0d, %0d ops woken at the hits", issue,
             loads[ops[load[0]].first_load].slot, loads[ops[load[1]].first_load].slot, readers.size());
  endtask

  task automatic test_hit_edge();
    for (int ahead = 0; ahead < PORT_SLOTS; ahead++) edge_round(ahead);
  endtask

  // Every entry of the ALU, store and complex slices holds a reader of one
  // load, which its slice picks in every cycle from four cycles after the
  // load. The readers picked before the load's hit is applied all become
  // complete at that edge, so each slice then holds a queue of complete ops
  // and must report a completion in every cycle up to its last reader, while
  // each later reader waits in the queue after its latency has passed.
  task automatic test_completion_queue();
    int blocker;
    int load;
    int readers [$];
    int queued [6] = '{0, 1, 2, 3, 6, 7};

    blocker = new_op(CLS_LOAD);
    ops[blocker].miss_plan = 1;
    ops[blocker].fill_delay = NONE;
    add(blocker);
    next_group();
    cycles(24);
    load = new_op(CLS_LOAD, blocker);
    add(load);
    next_group();
    for (int g = 0; g < entries; g++) begin
      for (int i = 0; i < LANES; i++) begin
        logic [2:0] cls;
        int u;
        cls = (i < 4) ? 3'(i) : (i == 4) ? CLS_STORE : CLS_MUL;
        if (g % 2 == 0) u = new_op(cls, load);
        else u = new_op(cls, NONE, load);
        readers.push_back(u);
        add(u);
      end
      next_group();
    end
    wait_sent();
    release_fills();
    drain();

    foreach (queued[k]) begin
      int finished [$];
      foreach (readers[i]) begin
        if (ops[readers[i]].issues != 1) fail($sformatf("completion_queue: reader %0d issued %0d times", readers[i], ops[readers[i]].issues));
        if (ops[readers[i]].slice == queued[k]) finished.push_back(ops[readers[i]].done_cycle);
      end
      finished.sort();
      if (finished.size() != entries) fail($sformatf("completion_queue: slice %0d completed %0d readers", queued[k], finished.size()));
      for (int i = 1; i < finished.size(); i++) begin
        if (finished[i] != finished[i-1] + 1) begin
          fail($sformatf("completion_queue: slice %0d reports no completion from %0d to %0d while readers are complete",
                         queued[k], finished[i-1] + 1, finished[i] - 1));
          break;
        end
      end
    end
    $display("completion_queue: load on iss_ at %0d, %0d readers", ops[load].first_issue, readers.size());
  endtask

  // A consumer sent in every cycle from the producer's send to R+4, where R is
  // the cycle of the producer's completion on disp_done_
  task automatic window_one(logic [2:0] producer_class, logic [2:0] consumer_class);
    int p;
    int consumers [$];
    bit covered [7];

    p = new_op(producer_class);
    add(p);
    next_group();
    while (!(ops[p].done && cycle >= ops[p].done_cycle + 3)) begin
      @(posedge clk_core);
      if (ops[p].sent) begin
        int c = new_op((consumers.size() % 2 == 0) ? consumer_class : CLS_ALU, p);
        add(c);
        next_group();
        consumers.push_back(c);
      end
    end
    wait_sent();
    drain();

    $display("ready_window: producer %0d of class %0d completes at %0d, %0d consumers sent from %0d to %0d", p, producer_class,
             ops[p].done_cycle, consumers.size(), ops[consumers[0]].sent_cycle, ops[consumers[consumers.size() - 1]].sent_cycle);
    for (int k = 0; k < 7; k++) covered[k] = 1'b0;
    foreach (consumers[i]) begin
      int c = consumers[i];
      int offset = ops[c].sent_cycle - ops[p].done_cycle;
      if (offset >= -3 && offset <= 3) covered[offset + 3] = 1'b1;
      if (ops[c].src0_ready !== (offset >= 1))
        fail($sformatf("ready_window: consumer %0d sent at R%s%0d with ready %b", c, text_if(offset < 0, "", "+"), offset, ops[c].src0_ready));
      if (!ops[c].done || ops[c].issues != 1)
        fail($sformatf("ready_window: consumer %0d issued %0d times, %s", c, ops[c].issues, text_if(ops[c].done, "completed", "not completed")));
      else if (ops[c].first_issue < ops[c].sent_cycle + 6)
        fail($sformatf("ready_window: consumer %0d on iss_ %0d cycles after it was sent", c, ops[c].first_issue - ops[c].sent_cycle));
      else if (!ops[c].src0_ready && ops[c].first_issue < ops[p].last_issue + needed_gap(p, ops[c].slice))
        fail($sformatf("ready_window: consumer %0d on iss_ %0d cycles after its producer", c, ops[c].first_issue - ops[p].last_issue));
    end
    for (int k = 0; k < 7; k++) begin
      if (!covered[k]) fail($sformatf("ready_window: producer class %0d, no consumer sent at R%s%0d", producer_class, text_if(k < 3, "", "+"), k - 3));
    end
  endtask

  task automatic test_ready_window();
    window_one(CLS_ALU, CLS_ALU);
    window_one(CLS_MUL, CLS_STORE);
    window_one(CLS_DIV, CLS_MUL);
    window_one(CLS_LOAD, CLS_LOAD);
    window_one(CLS_STORE, CLS_STORE);
    window_one(CLS_SHIFT, CLS_LOAD);
  endtask

  // Ops without a destination carry the tag T of a DIV that waits, and are
  // picked and completed before it. They must wake no reader of T.
  task automatic quiet_round(logic [2:0] consumer_class);
    int first;
    int divide;
    int reader;
    int quiet [3];

    first = new_op(CLS_DIV);
    divide = new_op(CLS_DIV, first);
    reader = new_op(consumer_class, divide);
    quiet[0] = new_quiet_op(CLS_STORE);
    quiet[1] = new_quiet_op(CLS_BRANCH);
    quiet[2] = new_quiet_op(CLS_MUL);
    add(first);
    add(divide);
    add(reader);
    for (int i = 0; i < 3; i++) begin
      ops[quiet[i]].dst_of = divide;
      add(quiet[i]);
    end
    next_group();
    while (!ops[divide].sent) @(posedge clk_core);
    watch_tag = int'(ops[divide].tag);
    watch_count = 0;
    drain();
    watch_tag = NONE;

    $display("no_destination: DIV on iss_ at %0d with tag %0d, reader on port %0d at %0d, quiet ops at %0d %0d %0d",
             ops[divide].first_issue, ops[divide].tag, ops[reader].slice, ops[reader].first_issue,
             ops[quiet[0]].first_issue, ops[quiet[1]].first_issue, ops[quiet[2]].first_issue);
    for (int i = 0; i < 3; i++) begin
      if (!ops[quiet[i]].done || ops[quiet[i]].issues != 1)
        fail($sformatf("no_destination: op %0d without a destination issued %0d times, %s", quiet[i], ops[quiet[i]].issues,
                       text_if(ops[quiet[i]].done, "completed", "not completed")));
      else if (ops[quiet[i]].done_cycle >= ops[divide].first_issue)
        fail($sformatf("no_destination: op %0d completed at %0d, not before the DIV's issue", quiet[i], ops[quiet[i]].done_cycle));
    end
    if (ops[reader].issues != 1 || ops[reader].first_issue < ops[divide].first_issue + max2(ops[divide].lat, 4))
      fail($sformatf("no_destination: reader of tag %0d on iss_ at %0d, DIV at %0d with latency %0d",
                     ops[divide].tag, ops[reader].first_issue, ops[divide].first_issue, ops[divide].lat));
    if (watch_count != 1) fail($sformatf("no_destination: tag %0d completed %0d times on disp_done_", ops[divide].tag, watch_count));
    for (int c = 0; c < 4; c++) begin
      if (credits[c] != capacity[c]) fail($sformatf("no_destination: port class %0d holds %0d of %0d credits", c, credits[c], capacity[c]));
    end
  endtask

  // Every slice full behind a blocker, half of each port class without a
  // destination. The second fill sends the same classes in the same order, so
  // each entry gets the same op position and the other half of the ops, and
  // every entry completes once an op with and once an op without a destination.
  task automatic quiet_fill();
    logic [2:0] order [$];
    int used [SLICES];
    int poisoned [SLICES];

    mixed_classes(order);
    for (int parity = 0; parity < 2; parity++) begin
      int blocker = new_op(CLS_LOAD);
      int quiet = 0;
      ops[blocker].miss_plan = 1;
      ops[blocker].fill_delay = NONE;
      add(blocker);
      next_group();
      cycles(24);
      fill_in_order(blocker, order, parity);
      cycles(20);
      read_occ(used, poisoned);
      for (int s = 0; s < SLICES; s++) begin
        if (used[s] != entries) fail($sformatf("no_destination: slice %0d holds %0d of %0d entries", s, used[s], entries));
      end
      release_fills();
      drain();

      for (int u = blocker + 1; u < next_uid; u++) begin
        if (!ops[u].has_dst) quiet++;
        if (!ops[u].done || ops[u].issues != 1)
          fail($sformatf("no_destination: op %0d of the full slices issued %0d times, %s", u, ops[u].issues,
                         text_if(ops[u].done, "completed", "not completed")));
      end
      $display("no_destination: full slices, %0d of %0d ops without a destination", quiet, next_uid - blocker - 1);
    end
  endtask

  task automatic test_no_destination();
    quiet_round(CLS_ALU);
    quiet_round(CLS_STORE);
    quiet_round(CLS_MUL);
    quiet_fill();
  endtask

  // Each ALU slice holds 17 ops. Those in entries 0, 2, 4, 6 and 8 wait on an
  // early load and the rest on a late one. Once the five holes are free again,
  // a group of six goes to each slice and must fill the holes and entry 17,
  // while every occupied entry in between, with one to five free entries
  // below it, stays as it is.
  task automatic test_refill();
    int early;
    int late;
    int sizes [3];
    int first [$];
    int waiting [$];
    int refill [$];
    int used [SLICES];
    int poisoned [SLICES];
    int start;

    early = new_op(CLS_LOAD);
    late = new_op(CLS_LOAD);
    ops[early].miss_plan = 1;
    ops[early].fill_delay = NONE;
    ops[late].miss_plan = 1;
    ops[late].fill_delay = NONE;
    add(early);
    add(late);
    next_group();
    cycles(24);

    // With the ALU slices level, rounds of four equal groups go to slices 0 to
    // 3 in turn, and lane i of round r takes entry 6r+i of its slice.
    sizes = '{6, 6, 5};
    for (int r = 0; r < 3; r++) begin
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < sizes[r]; i++) begin
          int entry = 6 * r + i;
          bit hole = entry < 10 && entry % 2 == 0;
          int u = new_op(3'(rand_below(4)), hole ? early : late);
          if (hole) first.push_back(u);
          else waiting.push_back(u);
          add(u);
        end
        next_group();
      end
    end
    wait_sent();
    cycles(12);
    read_occ(used, poisoned);
    for (int s = 0; s < 4; s++) begin
      if (used[s] != 17) fail($sformatf("refill: slice %0d holds %0d entries, 17 sent", s, used[s]));
    end

    release_fill_of(early);
    start = cycle;
    foreach (first[i]) begin
      while (!ops[first[i]].done) begin
        @(posedge clk_core);
        if (cycle - start > 200) begin
          fail($sformatf("refill: op %0d behind the early load did not complete", first[i]));
          finish_run();
        end
      end
    end
    read_occ(used, poisoned);
    for (int s = 0; s < 4; s++) begin
      if (used[s] != 12) fail($sformatf("refill: slice %0d holds %0d entries after the holes were freed, expected 12", s, used[s]));
    end

    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < LANES; i++) begin
        int u = new_op(3'(i % 4));
        refill.push_back(u);
        add(u);
      end
      next_group();
    end
    wait_sent();
    cycles(30);
    foreach (refill[i]) begin
      if (!ops[refill[i]].done || ops[refill[i]].issues != 1)
        fail($sformatf("refill: op %0d sent into the holes issued %0d times, %s", refill[i], ops[refill[i]].issues,
                       text_if(ops[refill[i]].done, "completed", "not completed")));
    end
    foreach (waiting[i]) begin
      if (ops[waiting[i]].issues != 0) fail($sformatf("refill: op %0d behind the late load issued before its fill", waiting[i]));
    end
    $display("refill: %0d ops sent into five holes and above entry 16 of each ALU slice", refill.size());

    release_fill_of(late);
    drain();
  endtask

  task automatic block_alu(int blocker, int per_slice);
    // With every slice alike, a group goes to the most free slice, so rounds of four equal groups keep them level
    int left = per_slice;
    while (left > 0) begin
      int size = (left < LANES) ? left : LANES;
      for (int g = 0; g < 4; g++) begin
        for (int i = 0; i < size; i++) add(new_op(3'(rand_below(4)), blocker));
        next_group();
      end
      left -= size;
    end
    wait_sent();
  endtask

  task automatic test_steer();
    int blocker;
    int used [SLICES];
    int poisoned [SLICES];
    int total;
    int six [LANES];

    // Consumers one cycle after their producer, in the same slice
    chain(CLS_STORE, CLS_STORE, 5, 1);
    chain(CLS_MUL, CLS_MUL, 4, 1);

    // Uneven ALU free counts, then six ALU lanes in one cycle
    blocker = new_op(CLS_LOAD);
    ops[blocker].miss_plan = 1;
    ops[blocker].fill_delay = NONE;
    add(blocker);
    next_group();
    cycles(24);
    block_alu(blocker, entries - 3);
    for (int g = 0; g < 3; g++) begin
      add(new_op(CLS_ALU, blocker));
      add(new_op(CLS_ALU, blocker));
      next_group();
    end
    wait_sent();
    cycles(12);
    read_occ(used, poisoned);
    total = used[0] + used[1] + used[2] + used[3];
    $display("steer: ALU free counts %0d %0d %0d %0d before six ALU lanes",
             entries - used[0], entries - used[1], entries - used[2], entries - used[3]);
    if (total != 4 * entries - 6) fail($sformatf("ALU slices hold %0d entries, %0d sent", total, 4 * entries - 6));
    for (int i = 0; i < LANES; i++) begin
      six[i] = new_op(3'(i % 4));
      add(six[i]);
    end
    next_group();
    wait_sent();
    cycles(30);
    for (int i = 0; i < LANES; i++) begin
      if (!ops[six[i]].done) fail($sformatf("op %0d of the six lanes did not complete beside the full slices", six[i]));
    end
    release_fills();
    drain();

    // Six lanes of one single-slice class in one cycle
    for (int i = 0; i < LANES; i++) add(new_op(CLS_STORE));
    next_group();
    for (int i = 0; i < LANES; i++) add(new_op((i % 2 == 0) ? CLS_MUL : CLS_DIV));
    next_group();
    for (int i = 0; i < LANES; i++) add(new_op(CLS_LOAD));
    next_group();
    wait_sent();
    drain();
  endtask

  task automatic race_one(logic [2:0] producer_class, bit alternate);
    int p;
    int first_sent;
    int n = 0;
    bit covered [5];
    p = new_op(producer_class);
    add(p);
    next_group();
    while (!(ops[p].done && cycle >= ops[p].done_cycle + 1)) begin
      @(posedge clk_core);
      if (ops[p].sent) begin
        add(new_op((alternate && n % 2 == 1) ? CLS_STORE : CLS_ALU, p, (n % 3 == 0) ? p : NONE));
        next_group();
        n++;
      end
    end
    wait_sent();
    drain();

    // Every consumer sent from R-3 to R+1 must have been seen
    for (int k = 0; k < 5; k++) covered[k] = 1'b0;
    for (int u = p + 1; u < next_uid; u++) begin
      int offset = ops[u].sent_cycle - ops[p].done_cycle;
      if (offset >= -3 && offset <= 1) covered[offset + 3] = 1'b1;
    end
    for (int k = 0; k < 5; k++) begin
      if (!covered[k]) fail($sformatf("done race of class %0d sent no consumer at R plus %0d", producer_class, k - 3));
    end
  endtask

  task automatic test_done_race();
    race_one(CLS_ALU, 1'b0);
    race_one(CLS_MUL, 1'b1);
    race_one(CLS_DIV, 1'b1);
    race_one(CLS_LOAD, 1'b0);
    race_one(CLS_STORE, 1'b1);
    race_one(CLS_SHIFT, 1'b1);
  endtask

  // Traffic with misses but no divide, so a divide latency write does not touch ops in flight
  task automatic background_traffic(int length);
    stream_mode = STREAM_RANDOM;
    stream_miss_pct = 15;
    stream_no_div = 1'b1;
    cycles(length);
  endtask

  task automatic test_reset_core();
    logic [31:0] old_value;
    logic [31:0] data;
    int resp;
    int late_resp;
    logic [31:0] late_value;
    logic [31:0] in_flight_value;
    int in_flight_resp;

    old_value = (LATENCY_RESET & ~32'hF000_0000) | 32'hE000_0000;
    set_latency(old_value);
    background_traffic(300);

    // A write in flight as the core reset asserts
    in_flight_value = (LATENCY_RESET & ~32'hF000_0000) | 32'hA000_0000;
    fork
      ahb_write(REG_LATENCY, in_flight_value, in_flight_resp);
      begin
        repeat (3) @(posedge clk_fabric);
        @(negedge clk_core);
        stream_mode = STREAM_OFF;
        rst_core_n = 1'b0;
      end
    join
    if (in_flight_resp != RESP_OKAY && in_flight_resp != RESP_ERROR) fail("write in flight at the core reset did not complete");

    // While in reset the fabric side reports it and refuses core registers
    repeat (10) @(posedge clk_fabric);
    expect_read(REG_STATUS, 32'h1, "STATUS during core reset");
    expect_read(REG_ID, ID_VALUE, "ID during core reset");
    expect_error(1'b0, REG_LATENCY, 3'd2, "LATENCY read during core reset");
    expect_error(1'b1, REG_LATENCY, 3'd2, "LATENCY write during core reset");
    expect_error(1'b0, REG_PICKS, 3'd2, "PICKS read during core reset");
    cycles(10);

    // An access in the first fabric cycle after the reset ends
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_fabric);
    late_value = (LATENCY_RESET & ~32'hF000_0000) | 32'hB000_0000;
    ahb_write(REG_LATENCY, late_value, late_resp);
    if (late_resp != RESP_OKAY && late_resp != RESP_ERROR) fail("write after the core reset did not complete");
    wait_status_clear();
    ahb_read(REG_LATENCY, data, resp);
    if (resp != RESP_OKAY) fail("LATENCY read after the core reset failed");
    else if (late_resp == RESP_OKAY && data !== late_value) fail($sformatf("LATENCY %h after an OKAY write of %h", data, late_value));
    else if (late_resp == RESP_ERROR && data !== LATENCY_RESET) fail($sformatf("LATENCY %h after the core reset, expected the reset value", data));
    $display("reset_core: write in flight gave %0d, first write after gave %0d, LATENCY %h", in_flight_resp, late_resp, data);
    lat_table = data;

    // Credits come back and traffic resumes
    wait_run(40);
    clear_counters();
    background_traffic(300);
    drain();
    check_counters("after core reset");

    short_core_resets();
  endtask

  // A core reset of one to two core cycles starts just after the address phase
  // of a LATENCY write, or ends just before it. A write answered ERROR must
  // leave no effect. One answered OKAY after the reset must take effect.
  task automatic short_core_resets();
    logic [31:0] value;
    logic [31:0] data;
    int resp;
    int read_resp;

    for (int i = 0; i < 24; i++) begin
      value = (LATENCY_RESET & 32'h0FFF_FFFF) | (32'((i % 11) + 1) << 28);
      if (i < 12) begin
        fork
          ahb_write(REG_LATENCY, value, resp);
          begin
            do @(posedge clk_fabric); while (ahb_hsel !== 1'b1 || ahb_haddr !== REG_LATENCY);
            #(0.05 + 0.1 * (i % 4));
            rst_core_n = 1'b0;
            #(core_period_ns + 0.01 + 0.15 * (i / 4));
            rst_core_n = 1'b1;
          end
        join
      end else begin
        @(negedge clk_fabric);
        #(0.3 * (i % 4));
        rst_core_n = 1'b0;
        #(core_period_ns + 0.01 + 0.4 * ((i - 12) / 4));
        rst_core_n = 1'b1;
        repeat ((i - 12) % 4) @(posedge clk_fabric);
        ahb_write(REG_LATENCY, value, resp);
      end
      wait_run(40);
      wait_status_clear();
      ahb_read(REG_LATENCY, data, read_resp);
      if (read_resp != RESP_OKAY)
        fail($sformatf("short core reset %0d: LATENCY read gives response %0d", i, read_resp));
      else if (resp == RESP_ERROR && data !== LATENCY_RESET)
        fail($sformatf("short core reset %0d: LATENCY %h after a write of %h answered ERROR", i, data, value));
      else if (resp == RESP_OKAY && i < 12 && data !== value && data !== LATENCY_RESET)
        fail($sformatf("short core reset %0d: LATENCY %h after a write of %h answered OKAY", i, data, value));
      else if (resp == RESP_OKAY && i >= 12 && data !== value)
        fail($sformatf("short core reset %0d: LATENCY %h after a write of %h answered OKAY after the reset", i, data, value));
      else if (resp != RESP_OKAY && resp != RESP_ERROR)
        fail($sformatf("short core reset %0d: write gives response %0d", i, resp));
      lat_table = data;
      cycles(4);
    end
    $display("reset_core: 24 short core resets across LATENCY writes");
  endtask

  task automatic test_reset_fabric();
    logic [31:0] old_value;
    logic [31:0] in_flight_value;
    logic [31:0] data;
    logic [31:0] picks;
    int resp;
    int in_flight_resp;

    old_value = LATENCY_RESET;
    background_traffic(200);

    // A core-register write in flight as the fabric reset asserts, with traffic going on
    in_flight_value = (LATENCY_RESET & ~32'hF000_0000) | 32'hD000_0000;
    fork
      ahb_write(REG_LATENCY, in_flight_value, in_flight_resp);
      begin
        repeat (2) @(posedge clk_fabric);
        #0.3;
        rst_fabric_n = 1'b0;
      end
    join
    if (in_flight_resp != RESP_ABORTED) fail($sformatf("write in flight at the fabric reset ended with %0d", in_flight_resp));
    repeat (FABRIC_GRACE) @(negedge clk_fabric);
    repeat (6) begin
      @(negedge clk_fabric);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("slave not idle while the fabric domain is in reset");
    end

    // A transfer in the first cycle after the reset ends
    // The slave leaves reset at the second fabric edge after the release.
    @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;
    repeat (2) @(posedge clk_fabric);
    ahb_read(REG_LATENCY, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("LATENCY read in the first cycle after the fabric reset gives response %0d", resp));
    else if (data !== old_value && data !== in_flight_value) fail($sformatf("LATENCY %h after the fabric reset, neither old nor written", data));
    expect_read(REG_LATENCY, data, "LATENCY read again after the fabric reset");
    expect_read(REG_ID, ID_VALUE, "ID after the fabric reset");
    expect_read(REG_STATUS, 32'h0, "STATUS after the fabric reset");
    $display("reset_fabric: LATENCY %h after the write in flight", data);
    drain();

    // Core registers keep their values through a fabric reset
    ahb_read(REG_PICKS, picks, resp);
    @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b0;
    repeat (8) @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;

    // A write sampled at the second edge, as the slave leaves reset, is ignored
    @(posedge clk_fabric);
    ahb_write(REG_LATENCY, ~data, resp);
    if (resp != RESP_OKAY) fail($sformatf("write sampled as the fabric reset ends gives response %0d", resp));
    expect_read(REG_PICKS, picks, "PICKS across an idle fabric reset");
    expect_read(REG_LATENCY, data, "LATENCY across an idle fabric reset");

    // Traffic still flows after it
    background_traffic(200);
    drain();
  endtask

  task automatic latency_pair(logic [2:0] first_class, logic [2:0] second_class);
    int p = new_op(first_class);
    int c = new_op(second_class, p);
    add(p);
    add(c);
    link(p, c);
    next_group();
    wait_sent();
    drain();
    check_links(1'b1);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int resp;
    int waits;
    int x;
    int used [SLICES];
    int poisoned [SLICES];
    int sum_alu;
    int sum_load;
    int poison_alu;
    int poison_load;

    // IDENTITY AND STATUS
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 32'h0, "STATUS");
    expect_read(REG_LATENCY, LATENCY_RESET, "LATENCY after reset");
    expect_read(REG_CONTROL, 32'h0, "CONTROL");

    // Read-only and unmapped addresses complete OKAY with no effect
    expect_write(REG_ID, 32'h0, "write to ID");
    expect_read(REG_ID, ID_VALUE, "ID after a write");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    expect_read(REG_STATUS, 32'h0, "STATUS after a write");
    expect_read(12'h040, 32'h0, "unmapped 040");
    expect_read(12'h100, 32'h0, "unmapped 100");
    expect_read(12'hFFC, 32'h0, "unmapped FFC");
    expect_write(12'h044, 32'hFFFF_FFFF, "write to unmapped 044");
    expect_write(REG_OCC0, 32'hFFFF_FFFF, "write to OCC0");
    expect_read(REG_OCC0, 32'h0, "OCC0 after a write");

    // Sizes other than word and unaligned addresses give ERROR and no effect
    expect_error(1'b1, REG_LATENCY, 3'd0, "byte write");
    expect_error(1'b1, REG_LATENCY, 3'd1, "halfword write");
    expect_error(1'b0, REG_ID, 3'd0, "byte read");
    expect_error(1'b1, REG_LATENCY + 12'd1, 3'd2, "unaligned write");
    expect_error(1'b1, REG_LATENCY + 12'd2, 3'd2, "unaligned write");
    expect_error(1'b0, REG_ID + 12'd3, 3'd2, "unaligned read");
    expect_error(1'b1, REG_CONTROL + 12'd2, 3'd2, "unaligned CONTROL write");
    expect_read(REG_LATENCY, LATENCY_RESET, "LATENCY after refused writes");

    // IDLE and BUSY start no transfer, SEQ does
    ahb_access(1'b1, REG_LATENCY, 3'd2, 32'h0, 2'b00, data, resp, waits);
    if (resp != RESP_OKAY || waits != 0) fail("IDLE transfer was not a zero-wait OKAY");
    ahb_access(1'b1, REG_LATENCY, 3'd2, 32'h0, 2'b01, data, resp, waits);
    if (resp != RESP_OKAY || waits != 0) fail("BUSY transfer was not a zero-wait OKAY");
    expect_read(REG_LATENCY, LATENCY_RESET, "LATENCY after IDLE and BUSY");
    ahb_access(1'b1, REG_LATENCY, 3'd2, 32'h1234_5678, 2'b11, data, resp, waits);
    if (resp != RESP_OKAY) fail("SEQ write refused");
    expect_read(REG_LATENCY, 32'h1234_5678, "LATENCY after a SEQ write");

    // LATENCY AND WAKEUP TIMING
    set_latency(32'hC604_1123);
    latency_pair(CLS_ALU, CLS_ALU);
    latency_pair(CLS_SHIFT, CLS_STORE);
    latency_pair(CLS_STORE, CLS_STORE);
    latency_pair(CLS_MUL, CLS_MUL);
    latency_pair(CLS_MUL, CLS_STORE);
    latency_pair(CLS_ALU, CLS_STORE);
    latency_pair(CLS_STORE, CLS_ALU);
    set_latency(32'h2F81_7654);
    latency_pair(CLS_LOAD, CLS_LOAD);
    latency_pair(CLS_LOAD, CLS_ALU);
    latency_pair(CLS_DIV, CLS_STORE);
    latency_pair(CLS_MOVE, CLS_MOVE);
    latency_pair(CLS_BRANCH, CLS_MUL);
    set_latency(LATENCY_RESET);

    // COUNTERS
    clear_counters();
    check_counters("cleared");
    for (int i = 0; i < 5; i++) begin
      x = new_op(CLS_LOAD);
      ops[x].miss_plan = (i < 3) ? 1 : 0;
      ops[x].fill_delay = 3 * i;
      add(x);
      add(new_op(CLS_ALU, x));
      add(new_op(CLS_STORE, x));
      add(new_op(CLS_MUL));
      add(new_op(CLS_SHIFT, x));
      next_group();
    end
    wait_sent();
    drain();
    check_counters("after traffic");
    clear_counters();
    check_counters("cleared again");

    // OCCUPANCY WITH POISONED SOURCES
    x = new_op(CLS_LOAD);
    ops[x].miss_plan = 1;
    ops[x].fill_delay = NONE;
    add(x);
    for (int i = 0; i < 3; i++) add(new_op(CLS_ALU, x));
    add(new_op(CLS_STORE, x));
    add(new_op(CLS_MUL, x));
    next_group();
    add(new_op(CLS_ALU, x));
    add(new_op(CLS_SHIFT, NONE, x));
    add(new_op(CLS_LOAD, x));
    add(new_op(CLS_DIV, x));
    next_group();
    wait_sent();
    cycles(30);
    read_occ(used, poisoned);
    sum_alu = used[0] + used[1] + used[2] + used[3];
    poison_alu = poisoned[0] + poisoned[1] + poisoned[2] + poisoned[3];
    sum_load = used[4] + used[5];
    poison_load = poisoned[4] + poisoned[5];
    $display("ahb: OCC valid %0d %0d %0d %0d %0d %0d %0d %0d poisoned %0d %0d %0d %0d %0d %0d %0d %0d",
             used[0], used[1], used[2], used[3], used[4], used[5], used[6], used[7],
             poisoned[0], poisoned[1], poisoned[2], poisoned[3], poisoned[4], poisoned[5], poisoned[6], poisoned[7]);
    if (sum_alu != 5 || poison_alu != 5) fail($sformatf("ALU slices show %0d valid, %0d poisoned, expected 5 and 5", sum_alu, poison_alu));
    if (sum_load != 2 || poison_load != 1) fail($sformatf("load slices show %0d valid, %0d poisoned, expected 2 and 1", sum_load, poison_load));
    if (used[6] != 1 || poisoned[6] != 1) fail($sformatf("store slice shows %0d valid, %0d poisoned, expected 1 and 1", used[6], poisoned[6]));
    if (used[7] != 2 || poisoned[7] != 2) fail($sformatf("complex slice shows %0d valid, %0d poisoned, expected 2 and 2", used[7], poisoned[7]));
    release_fills();
    drain();
    read_occ(used, poisoned);
    for (int s = 0; s < SLICES; s++) begin
      if (used[s] != 0 || poisoned[s] != 0) fail($sformatf("OCC%0d not empty after the drain", s));
    end
    check_counters("after the occupancy case");
  endtask

  // Every slice is filled behind a load whose fill is held. From its release
  // all eight slices pick in every cycle until the six dispatch lanes can no
  // longer keep their backlog, and the stream then goes on at its own rate.
  task automatic test_virus();
    int  blocker;
    int  used [SLICES];
    int  poisoned [SLICES];
    real figure;

    // FILL
    blocker = new_op(CLS_LOAD);
    ops[blocker].miss_plan = 1;
    ops[blocker].fill_delay = NONE;
    add(blocker);
    next_group();
    cycles(24);
    fill_all_slices(blocker);
    cycles(20);
    read_occ(used, poisoned);
    for (int s = 0; s < SLICES; s++) begin
      if (used[s] != entries) fail($sformatf("slice %0d holds %0d of %0d entries before the release", s, used[s], entries));
    end

    // RELEASE
    stream_mode = STREAM_VIRUS;
    stream_no_div = 1'b0;
    virus_miss_next = cycle + 1;
    stretch_on = 1'b1;
    release_fills();
    cycles(200);
    window_picks = 0;
    window_cycles = 0;
    window_on = 1'b1;
    cycles(2800);
    window_on = 1'b0;
    stretch_on = 1'b0;
    virus_miss_next = NONE;
    report_stretch();
    drain();
    figure = real'(window_picks) / real'(window_cycles);
    $display("virus window: %0d picks in %0d cycles, %0d misses, %0d reissues", window_picks, window_cycles, cnt_misses, cnt_reissues);
    $display("FIGURE virus_picks_per_cycle %0.3f", figure);
  endtask

  function automatic void report_stretch();
    int length;
    int gap = 0;
    int misses = 0;
    int previous;
    if (stretch_first == NONE) begin
      $display("virus stretch: none");
      fail("virus: no cycle in which every slice picked");
      return;
    end
    length = stretch_last - stretch_first + 1;
    previous = stretch_first - 1;
    foreach (stretch_misses[i]) begin
      if (stretch_misses[i] < stretch_first || stretch_misses[i] > stretch_last) continue;
      gap = max2(gap, stretch_misses[i] - previous);
      previous = stretch_misses[i];
      misses++;
    end
    gap = max2(gap, stretch_last + 1 - previous);
    $display("virus stretch: cycles %0d to %0d, %0d picks, %0d misses at most %0d cycles apart", stretch_first, stretch_last,
             stretch_picks, misses, gap);
    $display("FIGURE virus_stretch_start_ns %0.3f", stretch_start_ns);
    $display("FIGURE virus_stretch_end_ns %0.3f", stretch_start_ns + real'(length) * core_period_ns);
    $display("FIGURE virus_stretch_picks_per_cycle %0.3f", real'(stretch_picks) / real'(length));
  endfunction

  // SCAN SHIFT
  // The tester sees the shift phases only through scan_phase: an edge after
  // which scan_phase reads a new value is E0, and the next three edges are E1
  // to E3.
  logic phase_seen;

  task automatic shift_edge(output bit toggled);
    @(negedge clk_core);
    toggled = scan_phase !== phase_seen;
    phase_seen = scan_phase;
  endtask

  // The AHB outputs come from the top's registers, which in shift mode change
  // only at E0. The bench moves the address bus, with no transfer, in every
  // cycle of a burst, since in shift mode the read data register loads from it
  // on every edge of its clock.
  logic [33:0] bus_at_e0;

  function automatic logic [33:0] ahb_outputs();
    return {ahb_hreadyout, ahb_hresp, ahb_hrdata};
  endfunction

  function automatic void move_address();
    logic [11:0] addresses [4] = '{REG_ID, REG_STATUS, REG_LATENCY, 12'h040};
    ahb_haddr = addresses[rand_below(4)];
  endfunction

  function automatic void check_held(string name, string when);
    if (ahb_outputs() !== bus_at_e0)
      fail($sformatf("%s: AHB outputs %h changed %s, %h after E0", name, ahb_outputs(), when, bus_at_e0));
  endfunction

  // Called with clk_core low, scan_mode high and the phases at rest
  task automatic shift_burst(int periods, string name);
    bit toggled;
    int found = 0;
    int since = 0;
    logic [7:0] out_e1;

    phase_seen = scan_phase;
    bus_at_e0 = ahb_outputs();
    scan_en = 1'b1;

    // The first period starts at the third of three core edges in a row with scan_mode and scan_en
    // high, so no phase rises at the first two
    for (int k = 1; k < 3; k++) begin
      shift_edge(toggled);
      if (toggled) fail($sformatf("%s: scan_phase toggled at edge %0d of the burst, before E0", name, k));
      check_held(name, $sformatf("at edge %0d of the burst, before E0", k));
      move_address();
    end
    shift_edge(toggled);
    if (!toggled) fail($sformatf("%s: scan_phase did not toggle at the third edge of the burst", name));
    while (found < periods) begin
      if (toggled) begin
        if (found > 0 && since != 4) fail($sformatf("%s: scan_phase toggled %0d core edges after the previous E0", name, since));
        found++;
        since = 0;
        scan_in = 8'(rand_below(256));
        bus_at_e0 = ahb_outputs();
      end else if (since >= 4) begin
        fail($sformatf("%s: no toggle of scan_phase 4 core edges after the E0 of period %0d", name, found));
        found++;
        since = 0;
      end
      move_address();
      if (found == periods) break;
      shift_edge(toggled);
      since++;

      // scan_out holds from E1 to E3 of each period
      if (since == 1) out_e1 = scan_out;
      if (since == 2 && scan_out !== out_e1) fail($sformatf("%s: scan_out changed between E1 and E2 of period %0d", name, found));
      if (since >= 1 && since <= 3) check_held(name, $sformatf("at E%0d of period %0d", since, found));
    end

    // E1 to E3 of the last period, then scan_en falls before the next edge
    for (int k = 1; k < 4; k++) begin
      shift_edge(toggled);
      if (toggled) fail($sformatf("%s: scan_phase toggled at E%0d of the last period", name, k));
      check_held(name, $sformatf("at E%0d of the last period", k));
      move_address();
    end
    scan_en = 1'b0;

    // The phases fall in turn and rest, so scan_phase and the top's registers hold
    for (int k = 1; k <= 4; k++) begin
      shift_edge(toggled);
      if (toggled) fail($sformatf("%s: scan_phase toggled %0d core edges after the burst ended", name, k));
      check_held(name, $sformatf("%0d core edges after the burst ended", k));
      move_address();
    end
    ahb_haddr = '0;
    $display("%s: %0d shift periods", name, found);
  endtask

  // MODE CHANGE WITH THE FABRIC CLOCK HIGH
  // scan_mode is set and cleared while clk_core is low and the phases are at
  // rest, and clk_fabric is high in the first cycle of an ERROR response,
  // 400 ps or more after its rising edge. No flop may see an edge, so the
  // response keeps both of its cycles.
  real core_fall_ns = 0.0;

  always @(negedge clk_core) core_fall_ns = $realtime;

  // MODE CHANGE MOMENTS
  // scan_mode changes 100 to 400 ps after a falling edge of clk_core, and no rising edge of
  // clk_fabric may come within 400 ps of a change. The fabric clock here has a fixed period of
  // 2 ns, so its next rising edge is known. span is the time until the change back, if any.
  real fabric_last_rise_ns = -10.0;

  always @(posedge clk_fabric) fabric_last_rise_ns = $realtime;

  function automatic bit mode_change_allowed(real span);
    return clk_core === 1'b0 && $realtime - core_fall_ns >= 0.1 && $realtime + span - core_fall_ns <= 0.4
        && $realtime - fabric_last_rise_ns >= 0.4 && fabric_last_rise_ns + 2.0 - ($realtime + span) >= 0.4;
  endfunction

  task automatic mode_change_moment();
    int steps = 0;
    while (!mode_change_allowed(0.0) && steps < 10000) begin
      #0.01;
      steps++;
    end
    if (steps == 10000) fail("no moment for a scan_mode change in 100 ns");
  endtask

  task automatic mode_changes_fabric_high();
    logic [31:0] data;
    int resp;
    int waits;
    int blips = 0;
    real fabric_rise_ns;

    for (int i = 0; i < 24 && blips < 8; i++) begin
      fork
        ahb_access(1'b0, REG_ID + 12'd1, 3'd2, 32'h0, 2'b10, data, resp, waits);
        begin
          do begin
            @(posedge clk_fabric);
            #0.01;
          end while (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b0);
          fabric_rise_ns = $realtime - 0.01;
          while (!(clk_fabric === 1'b1 && mode_change_allowed(0.05)) && $realtime - fabric_rise_ns < 0.95)
            #0.01;
          if (clk_fabric === 1'b1 && mode_change_allowed(0.05)) begin
            scan_mode = 1'b1;
            #0.05;
            scan_mode = 1'b0;
            blips++;
          end
        end
      join
      if (resp != RESP_ERROR) fail($sformatf("unaligned read across a scan_mode change gives response %0d", resp));
      cycles(3);
    end
    if (blips < 4) fail($sformatf("only %0d scan_mode changes with clk_fabric high", blips));
    $display("shift: %0d scan_mode changes with clk_fabric high", blips);
  endtask

  // MODE CHANGE WITH THE FABRIC CLOCK LOW
  // The same change while clk_fabric is low, 100 to 400 ps after a falling
  // edge of clk_core and 400 ps or more before the fabric edge that samples a
  // LATENCY write, or in the second half of the first cycle of an ERROR
  // response. No flop may see an edge or lose one, so the write takes effect
  // and the response keeps its two cycles.
  real fabric_fall_ns = 0.0;

  always @(negedge clk_fabric) fabric_fall_ns = $realtime;

  function automatic bit mode_change_window();
    return clk_fabric === 1'b0 && mode_change_allowed(0.05);
  endfunction

  // Called just after a falling edge of clk_fabric
  task automatic blip_fabric_low(output bit done);
    done = 1'b0;
    while (!mode_change_window() && clk_fabric === 1'b0 && $realtime - fabric_fall_ns < 0.95)
      #0.01;
    if (mode_change_window()) begin
      scan_mode = 1'b1;
      #0.05;
      scan_mode = 1'b0;
      done = 1'b1;
    end
  endtask

  task automatic mode_changes_fabric_low();
    logic [31:0] value;
    logic [31:0] data;
    int resp;
    int read_resp;
    int waits;
    bit done;
    int write_blips = 0;
    int error_blips = 0;

    for (int i = 0; i < 24 && write_blips < 8; i++) begin
      value = (LATENCY_RESET & 32'h0FFF_FFFF) | (32'(i % 15 + 1) << 28);
      fork
        ahb_write(REG_LATENCY, value, resp);
        begin
          do begin
            @(negedge clk_fabric);
            #0.001;
          end while (ahb_hsel !== 1'b1 || ahb_haddr !== REG_LATENCY);
          blip_fabric_low(done);
          write_blips += int'(done);
        end
      join
      ahb_read(REG_LATENCY, data, read_resp);
      if (resp != RESP_OKAY)
        fail($sformatf("LATENCY write across a scan_mode change with clk_fabric low gives response %0d", resp));
      else if (read_resp != RESP_OKAY || data !== value)
        fail($sformatf("LATENCY write of %h across a scan_mode change with clk_fabric low: read gives %h, response %0d",
                       value, data, read_resp));
      lat_table = data;
      cycles(4);
    end
    set_latency(LATENCY_RESET);

    for (int i = 0; i < 24 && error_blips < 8; i++) begin
      fork
        ahb_access(1'b0, REG_ID + 12'd1, 3'd2, 32'h0, 2'b10, data, resp, waits);
        begin
          do begin
            @(posedge clk_fabric);
            #0.01;
          end while (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b0);
          @(negedge clk_fabric);
          #0.001;
          blip_fabric_low(done);
          error_blips += int'(done);
        end
      join
      if (resp != RESP_ERROR) fail($sformatf("unaligned read across a scan_mode change with clk_fabric low gives response %0d", resp));
      cycles(3);
    end
    if (write_blips < 4 || error_blips < 4)
      fail($sformatf("only %0d and %0d scan_mode changes with clk_fabric low", write_blips, error_blips));
    $display("shift: %0d and %0d scan_mode changes with clk_fabric low", write_blips, error_blips);
  endtask

  task automatic test_shift();
    bit toggled;
    logic phase_before;

    background_traffic(150);
    drain();
    mode_changes_fabric_high();
    mode_changes_fabric_low();

    // scan_mode changes with clk_core low and the phases at rest
    mode_change_moment();
    shift_active = 1'b1;
    scan_mode = 1'b1;
    phase_seen = scan_phase;
    shift_edge(toggled);
    if (toggled) fail("scan_phase toggled in shift mode with scan_en low");

    // Continuous shift of random data, a capture cycle and a second burst. scan_en has been 0 at
    // the last four core edges when scan_mode falls.
    shift_burst(700, "first burst");
    mode_change_moment();
    scan_mode = 1'b0;
    phase_before = phase_seen;
    shift_edge(toggled);

    // The shifted-in state may hold the core reset asserted, so the capture edge may clear scan_phase instead
    if ($isunknown(scan_phase)) fail("scan_phase unknown after the capture edge in functional mode");
    else if (scan_phase !== ~phase_before && scan_phase !== 1'b0)
      fail("scan_phase neither toggled nor cleared at the capture edge in functional mode");
    // The capture lasts until the next moment allowed for the mode change
    mode_change_moment();
    scan_mode = 1'b1;
    phase_seen = scan_phase;
    shift_edge(toggled);
    if (toggled) fail("scan_phase toggled in shift mode after the capture");
    shift_burst(40, "second burst");
    mode_change_moment();
    scan_mode = 1'b0;
    scan_in = '0;

    // Both domains were shifted, so both are reset before traffic
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    @(negedge clk_core);
    shift_active = 1'b0;
    cycles(RESET_GRACE);
    repeat (4) begin
      @(negedge clk_core);
      if (scan_phase !== 1'b0) fail("scan_phase not cleared by the core reset");
    end
    cycles(6);
    @(negedge clk_core);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    wait_run(40);
    wait_status_clear();
    expect_read(REG_ID, ID_VALUE, "ID after shift");
    expect_read(REG_LATENCY, LATENCY_RESET, "LATENCY after shift and reset");
    clear_counters();
    background_traffic(300);
    drain();
    check_counters("after shift");
  endtask

  bit ahb_poll_stop = 1'b0;
  bit ahb_poll_done = 1'b0;

  task automatic ahb_poll();
    logic [31:0] data;
    int resp;
    while (!ahb_poll_stop) begin
      case (rand_below(4))
        0: expect_read(REG_ID, ID_VALUE, "ID during traffic");
        1: expect_read(REG_STATUS, 32'h0, "STATUS during traffic");
        2: begin
          int k = rand_below(4);
          int first = cycle;
          bit seen = 1'b0;
          ahb_read(REG_PICKS + 12'(4 * k), data, resp);
          if (resp != RESP_OKAY) fail("counter read during traffic refused");

          // The counters run a few cycles ahead of or behind the bench's own, so any value of the read's span will do
          for (int c = first - 6; c <= cycle; c++) begin
            if (c >= 0 && data == 32'(count_history[k][c % 256])) seen = 1'b1;
          end
          if (resp == RESP_OKAY && !seen)
            fail($sformatf("counter %h reads %0d during traffic, the bench counted %0d to %0d", REG_PICKS + 12'(4 * k), data,
                           count_history[k][(first - 6) % 256], count_history[k][cycle % 256]));
        end
        default: begin
          int s = rand_below(8);
          int first = cycle;
          ahb_read(REG_OCC0 + 12'(4 * s), data, resp);
          if (resp != RESP_OKAY) fail("OCC read during traffic refused");
          else if (int'(data[5:0]) > entries || (data & ~32'h0000_3F3F) != 0) fail($sformatf("OCC read %h during traffic", data));
          else check_occ(s, data, first);
        end
      endcase
      repeat (rand_below(6)) @(posedge clk_fabric);
    end
    ahb_poll_done = 1'b1;
  endtask

  task automatic test_random();
    logic [31:0] table_value;
    for (int c = 0; c < 8; c++) table_value[4*c +: 4] = 4'(rand_below(16));
    set_latency(table_value);
    clear_counters();
    stream_mode = STREAM_RANDOM;
    stream_miss_pct = 10 + rand_below(30);
    stream_no_div = 1'b0;
    $display("random: seed %0d, latency %h, miss percent %0d", seed, table_value, stream_miss_pct);
    fork
      ahb_poll();
    join_none
    cycles(2500);

    // Half the loads miss and many fills come late, so dependents pile up in every slice
    stream_miss_pct = 50;
    stream_long_fill_pct = 40;
    cycles(2500);
    drain();
    ahb_poll_stop = 1'b1;
    wait (ahb_poll_done);
    check_counters("after random traffic");

    // Latencies at both ends of the range: loads and multiplies outlast their own verdict, and 0 counts as 1
    table_value = {4'hF, 4'(9 + rand_below(7)), 4'h0, 4'(10 + rand_below(6)), 4'h1, 4'h5, 4'h2, 4'h0};
    set_latency(table_value);
    $display("random: latency %h", table_value);
    stream_mode = STREAM_RANDOM;
    stream_miss_pct = 25;
    stream_long_fill_pct = 10;
    ahb_poll_stop = 1'b0;
    ahb_poll_done = 1'b0;
    fork
      ahb_poll();
    join_none
    cycles(2000);
    drain();
    ahb_poll_stop = 1'b1;
    wait (ahb_poll_done);
    check_counters("after traffic with long latencies");
    $display("random: %0d ops, %0d without a destination, %0d picks, %0d reissues, %0d misses, %0d fills",
             next_uid, cnt_quiet, cnt_picks, cnt_reissues, cnt_misses, cnt_fills);
  endtask

  task automatic run_test(string name);
    case (name)
      "sustained":       test_sustained();
      "peak":            test_peak();
      "chains":          test_chains();
      "replay":          test_replay();
      "steer":           test_steer();
      "done_race":       test_done_race();
      "reset_core":      test_reset_core();
      "reset_fabric":    test_reset_fabric();
      "ahb":             test_ahb();
      "virus":           test_virus();
      "shift":           test_shift();
      "random":          test_random();
      "stale_slot":      test_stale_slot();
      "cancelled_loads": test_cancelled_loads();
      "ready_window":    test_ready_window();
      "no_destination":  test_no_destination();
      "refill":          test_refill();
      "deep_miss":       test_deep_miss();
      "load_wakes":      test_load_wakes();
      "hit_edge":        test_hit_edge();
      "completion_queue": test_completion_queue();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // END OF RUN
  // A failing run ends in $fatal, so that every simulator exits non-zero.
  function automatic void finish_run();
    errors += model_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "%0d errors in test %s", errors, test_name);
    end
  endfunction

  initial begin
    for (int b = 0; b < SLOTS; b++) slot_last[b] = NONE;
    for (int id = 0; id < MISS_IDS; id++) begin
      id_busy[id] = 0;
      id_holder[id] = NONE;
      id_load[id] = NONE;
      id_free_at[id] = 0;
    end
    inject_report[0] = 0;
    inject_report[1] = 0;
    flush_model();
    for (int c = 0; c < 4; c++) begin
      capacity[c] = 0;
      credits[c] = 0;
      inflight[c] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    rng = rng ^ 32'(seed * 32'h9E37_79B9);
    if (rng == 0) rng = 32'h1;

    power_on();

    // A run may name several tests, separated by commas, which run in turn
    begin
      string tests [$];
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (tests[i]) run_test(tests[i]);
    end
    $display("highest valid/poisoned entries by slice:%s", model.occupancy_summary());
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
