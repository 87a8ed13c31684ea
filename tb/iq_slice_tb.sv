`timescale 1ns/1ps
// Self-checking testbench of one scheduler slice, with the bench in the place of the top.
module iq_slice_tb;
  import iq_pkg::*;

  localparam int VEC_W = SLOTS;
  localparam int TAGS  = 1 << TAG_W;
  localparam int MAXE  = 64;                // model entries, above any legal ENTRIES
  localparam int HIST  = 32;                // cycles of port history
  localparam int RMAX  = 160;               // ops of the other slices in flight
  localparam int IDS   = 1 << MISSID_W;
  localparam int POLICY_HIT  = -1000;       // verdict policies besides a fill offset
  localparam int POLICY_RATE = -999;

  typedef logic [VEC_W-1:0] vec_t;

  // PORT RECORDS
  typedef struct packed {
    logic                       rst_n;
    logic [LANES-1:0]           dsp_valid;
    logic [LANES*CLASS_W-1:0]   dsp_class;
    logic [LANES-1:0]           dsp_dst_valid;
    logic [LANES*TAG_W-1:0]     dsp_dst;
    logic [LANES*LAT_W-1:0]     dsp_lat;
    logic [LANES*TAG_W-1:0]     dsp_src0;
    logic [LANES*TAG_W-1:0]     dsp_src1;
    logic [LANES-1:0]           dsp_src0_ready;
    logic [LANES-1:0]           dsp_src1_ready;
    logic [LANES*PAYLOAD_W-1:0] dsp_payload;
    logic [REMOTES-1:0]         bc_in_valid;
    logic [REMOTES*TAG_W-1:0]   bc_in_tag;
    logic [REMOTES*LAT_W-1:0]   bc_in_lat;
    logic [REMOTES*VEC_W-1:0]   bc_in_vec;
    logic [SLICES-1:0]          done_in_valid;
    logic [SLICES*TAG_W-1:0]    done_in_tag;
    logic [VEC_W-1:0]           ver_hit;
    logic [VEC_W-1:0]           ver_miss;
    logic [2*MISSID_W-1:0]      ver_miss_id;
    logic [1:0]                 ver_filled;
    logic                       fill_valid;
    logic [MISSID_W-1:0]        fill_id;
    logic                       cfg_load_port;
    logic                       scan_en;
    logic [7:0]                 scan_in;
  } inrec_t;

  typedef struct packed {
    logic                 bc_out_valid;
    logic [TAG_W-1:0]     bc_out_tag;
    logic [LAT_W-1:0]     bc_out_lat;
    logic [VEC_W-1:0]     bc_out_vec;
    logic                 done_out_valid;
    logic                 done_out_dst_valid;
    logic [TAG_W-1:0]     done_out_tag;
    logic                 iss_valid;
    logic [CLASS_W-1:0]   iss_class;
    logic                 iss_dst_valid;
    logic [TAG_W-1:0]     iss_dst;
    logic [TAG_W-1:0]     iss_src0;
    logic [TAG_W-1:0]     iss_src1;
    logic [PAYLOAD_W-1:0] iss_payload;
    logic [VEC_W-1:0]     iss_vec;
    logic [SLOT_W-1:0]    iss_slot;
    logic [5:0]           occ_used;
    logic [5:0]           occ_poison;
  } outrec_t;

  // Kept unpacked because the simulator can evaluate a builder call that
  // returns a wide packed struct once per word, taking several tags for one uop.
  typedef struct {
    logic [CLASS_W-1:0]   cls;
    logic                 dstv;             // 0 for an op without a destination
    logic [TAG_W-1:0]     dst;
    logic [LAT_W-1:0]     lat;
    logic [TAG_W-1:0]     src0;
    logic [TAG_W-1:0]     src1;
    logic                 rdy0;
    logic                 rdy1;
    logic [PAYLOAD_W-1:0] payload;
  } uop_t;

  // verdict of a load of this slice, decided at its miss report
  typedef struct {
    int          at;
    int          slot;
    logic [31:0] payload;
    int          pick;
    bit          decided;
    bit          miss;
    int          id;
    bit          merged;
  } verdict_t;

  // DUT
  logic clk = 1'b0;
  inrec_t drv = '0;

  logic                 bc_out_valid;
  logic [TAG_W-1:0]     bc_out_tag;
  logic [LAT_W-1:0]     bc_out_lat;
  logic [VEC_W-1:0]     bc_out_vec;
  logic                 done_out_valid;
  logic                 done_out_dst_valid;
  logic [TAG_W-1:0]     done_out_tag;
  logic                 iss_valid;
  logic [CLASS_W-1:0]   iss_class;
  logic                 iss_dst_valid;
  logic [TAG_W-1:0]     iss_dst;
  logic [TAG_W-1:0]     iss_src0;
  logic [TAG_W-1:0]     iss_src1;
  logic [PAYLOAD_W-1:0] iss_payload;
  logic [VEC_W-1:0]     iss_vec;
  logic [SLOT_W-1:0]    iss_slot;
  logic [5:0]           occ_used;
  logic [5:0]           occ_poison;
  logic [7:0]           scan_out;

  iq_slice dut (
    .clk            (clk),
    .rst_n          (drv.rst_n),
    .dsp_valid      (drv.dsp_valid),
    .dsp_class      (drv.dsp_class),
    .dsp_dst_valid  (drv.dsp_dst_valid),
    .dsp_dst        (drv.dsp_dst),
    .dsp_lat        (drv.dsp_lat),
    .dsp_src0       (drv.dsp_src0),
    .dsp_src1       (drv.dsp_src1),
    .dsp_src0_ready (drv.dsp_src0_ready),
    .dsp_src1_ready (drv.dsp_src1_ready),
    .dsp_payload    (drv.dsp_payload),
    .bc_out_valid   (bc_out_valid),
    .bc_out_tag     (bc_out_tag),
    .bc_out_lat     (bc_out_lat),
    .bc_out_vec     (bc_out_vec),
    .bc_in_valid    (drv.bc_in_valid),
    .bc_in_tag      (drv.bc_in_tag),
    .bc_in_lat      (drv.bc_in_lat),
    .bc_in_vec      (drv.bc_in_vec),
    .done_out_valid (done_out_valid),
    .done_out_dst_valid (done_out_dst_valid),
    .done_out_tag   (done_out_tag),
    .done_in_valid  (drv.done_in_valid),
    .done_in_tag    (drv.done_in_tag),
    .ver_hit        (drv.ver_hit),
    .ver_miss       (drv.ver_miss),
    .ver_miss_id    (drv.ver_miss_id),
    .ver_filled     (drv.ver_filled),
    .fill_valid     (drv.fill_valid),
    .fill_id        (drv.fill_id),
    .iss_valid      (iss_valid),
    .iss_class      (iss_class),
    .iss_dst_valid  (iss_dst_valid),
    .iss_dst        (iss_dst),
    .iss_src0       (iss_src0),
    .iss_src1       (iss_src1),
    .iss_payload    (iss_payload),
    .iss_vec        (iss_vec),
    .iss_slot       (iss_slot),
    .occ_used       (occ_used),
    .occ_poison     (occ_poison),
    .cfg_load_port  (drv.cfg_load_port),
    .scan_en        (drv.scan_en),
    .scan_in        (drv.scan_in),
    .scan_out       (scan_out)
  );

  // SCAN ENABLE STABILITY
  // The layout gives scan_en four cycles to settle, so the bench never
  // changes it sooner than four cycles after its last change.
  logic scan_en_seen = 1'b0;
  int   scan_en_age  = 4;
  always @(posedge clk) begin
    if (drv.scan_en !== scan_en_seen) begin
      if (scan_en_age < 4) err($sformatf("scan_en changed %0d cycles after its last change", scan_en_age));
      scan_en_age = 0;
    end else if (scan_en_age < 4) begin
      scan_en_age = scan_en_age + 1;
    end
    scan_en_seen = drv.scan_en;
  end

  // RUN SETTINGS
  real   period_ns = 1.25;
  real   half_ns   = 0.625;
  string test_name = "basic";
  int    seed      = 1;
  int    max_cycles = 50000;
  int    errors    = 0;
  int    cyc       = 0;

  // STIMULUS STATE
  bit       tb_rst_n     = 1'b0;
  bit       tb_scan_en   = 1'b0;
  bit       tb_port      = 1'b0;
  bit       reset_noise  = 1'b0;     // drive random lanes while in reset
  int       own_lane     = 4;        // done_in lane that carries this slice's completions
  int       remote_load_lane = 0;    // bc_in lane of the other load port
  bit       hold_verdicts = 1'b0;
  bit       auto_traffic = 1'b0;
  bit       auto_remote  = 1'b0;
  bit       virus_mode   = 1'b0;
  int       virus_miss_next = 0;     // the first verdict from this cycle on misses
  int       miss_permille = 0;
  int       remote_miss_permille = 0;
  int       depth_target = ENTRIES;

  // traffic mix, in percent or per mille
  int       load_share = 35;
  int       ready_share = 30;
  int       remote_rate = 250;
  int       remote_long = 300;
  int       remote_vec_rate = 400;
  int       burst_rate = 0;
  int       compare_rate = 0;
  int       plain_rate = 0;          // ops without a destination, per mille
  int       plain_sent = 0;
  int       plain_shared = 0;        // of those, carrying the tag of a producer in flight

  uop_t     lane_q[$];
  int       lane_pos_q[$];
  int       fill_now_q[$];

  inrec_t   hin  [HIST];
  outrec_t  hout [HIST];

  // RANDOM NUMBERS
  longint unsigned rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    longint unsigned z;
    rng = rng + 64'h9E37_79B9_7F4A_7C15;
    z = rng;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rnd() % unsigned'(hi - lo + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(rnd() % 1000) < permille;
  endfunction

  // REPORTING
  // A failing run ends in $fatal, so that every simulator exits non-zero.
  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors in test %s", errors, test_name);
    end
  endfunction

  function automatic void err(string msg);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cyc, msg);
  endfunction

  function automatic int uid_of(logic [31:0] payload);
    return int'(payload[19:0]);
  endfunction

  function automatic bit is_load(logic [CLASS_W-1:0] cls);
    return cls == OP_LOAD;
  endfunction

  function automatic int lat_min1(int lat);
    return (lat == 0) ? 1 : lat;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // TAGS
  // Tag 0 is kept for unused sources, which are always sent ready.
  bit  tag_busy    [TAGS];
  int  tag_done_at [TAGS];
  int  tag_free_at [TAGS];
  int  tag_ptr = 1;

  function automatic logic [TAG_W-1:0] alloc_tag();
    for (int n = 0; n < TAGS; n++) begin
      int t = tag_ptr;
      tag_ptr = (tag_ptr == TAGS - 1) ? 1 : tag_ptr + 1;
      if (!tag_busy[t] && tag_free_at[t] <= cyc) begin
        tag_busy[t] = 1'b1;
        tag_done_at[t] = -1000;
        return TAG_W'(t);
      end
    end
    err("bench ran out of tags");
    return '0;
  endfunction

  function automatic void tag_completed(int t, int at);
    tag_busy[t] = 1'b0;
    tag_done_at[t] = at;
    tag_free_at[t] = at + 8;
  endfunction

  function automatic void tags_reset();
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 1'b0;
      tag_done_at[t] = -1000;
      tag_free_at[t] = 0;
    end
  endfunction

  // UOP BUILDERS
  int next_uid = 1;

  function automatic uop_t make_op(logic [CLASS_W-1:0] cls, int lat,
                                   logic [TAG_W-1:0] src0, bit rdy0,
                                   logic [TAG_W-1:0] src1, bit rdy1);
    uop_t u;
    u.cls = cls;
    u.lat = LAT_W'(lat);
    u.dstv = 1'b1;
    u.dst = alloc_tag();
    u.src0 = src0;
    u.rdy0 = rdy0;
    u.src1 = src1;
    u.rdy1 = rdy1;
    u.payload = {12'(rnd()), 20'(next_uid)};
    next_uid++;
    return u;
  endfunction

  function automatic uop_t ready_op(logic [CLASS_W-1:0] cls, int lat);
    return make_op(cls, lat, '0, 1'b1, '0, 1'b1);
  endfunction

  function automatic uop_t dep_op(logic [CLASS_W-1:0] cls, int lat, logic [TAG_W-1:0] src);
    return make_op(cls, lat, src, 1'b0, '0, 1'b1);
  endfunction

  function automatic uop_t dep2_op(logic [CLASS_W-1:0] cls, int lat, logic [TAG_W-1:0] src0,
                                   logic [TAG_W-1:0] src1);
    return make_op(cls, lat, src0, 1'b0, src1, 1'b0);
  endfunction

  // a uop given a tag that the test chose, its own tag returned
  function automatic uop_t renamed(uop_t u, logic [TAG_W-1:0] dst);
    uop_t r = u;
    tag_busy[u.dst] = 1'b0;
    r.dst = dst;
    return r;
  endfunction

  // the same uop without a destination, carrying any value on dsp_dst
  function automatic uop_t without_dst(uop_t u, logic [TAG_W-1:0] value);
    uop_t r = u;
    tag_busy[u.dst] = 1'b0;
    r.dstv = 1'b0;
    r.dst = value;
    return r;
  endfunction

  function automatic void send_at(int lane, uop_t u);
    lane_q.push_back(u);
    lane_pos_q.push_back(lane);
  endfunction

  function automatic void send(uop_t u);
    send_at(-1, u);
  endfunction

  // PER-UOP RECORD
  int u_disp   [int];
  int u_iss_n  [int];
  int u_iss1   [int];
  int u_iss_at [int];
  int u_done_n [int];
  int u_done_at[int];
  int u_misses [int];
  int u_fill_pol [int];    // verdict of the first pick: fill offset, 100 for a merged fill alone, or POLICY_HIT
  int picks_seen = 0;

  function automatic int iss_first(uop_t u);
    int id = uid_of(u.payload);
    return u_iss1.exists(id) ? u_iss1[id] : -1;
  endfunction

  function automatic int iss_last(uop_t u);
    int id = uid_of(u.payload);
    return u_iss_at.exists(id) ? u_iss_at[id] : -1;
  endfunction

  function automatic int iss_count(uop_t u);
    int id = uid_of(u.payload);
    return u_iss_n.exists(id) ? u_iss_n[id] : 0;
  endfunction

  function automatic int done_count(uop_t u);
    int id = uid_of(u.payload);
    return u_done_n.exists(id) ? u_done_n[id] : 0;
  endfunction

  function automatic int done_at(uop_t u);
    int id = uid_of(u.payload);
    return u_done_at.exists(id) ? u_done_at[id] : -1;
  endfunction

  function automatic void expect_eq(string what, int got, int want);
    if (got != want)
      err($sformatf("%s: got %0d, expected %0d", what, got, want));
  endfunction

  // MODEL OF THE SLICE
  bit          m_valid  [MAXE];
  longint      m_seq    [MAXE];
  logic [2:0]  m_cls    [MAXE];
  bit          m_dstv   [MAXE];
  logic [8:0]  m_dst    [MAXE];
  logic [3:0]  m_lat    [MAXE];
  logic [31:0] m_pay    [MAXE];
  logic [8:0]  m_src    [MAXE][2];
  bit          m_woken  [MAXE][2];
  int          m_cnt    [MAXE][2];
  vec_t        m_vec    [MAXE][2];
  int          m_pois   [MAXE][2];      // 0 clear, 1 set, 2 either
  bit          m_fresh  [MAXE][2];
  bit          m_picked [MAXE];
  int          m_pickc  [MAXE];
  bit          m_missed [MAXE];
  logic [2:0]  m_mid    [MAXE];
  bit          m_replay [MAXE];
  int          m_repick [MAXE];
  int          m_slot   [MAXE];         // slot of the current pick
  vec_t        m_own    [MAXE];         // own slot bits not yet resolved
  int          m_elig   [MAXE];
  longint      next_seq = 0;
  int          slot_owner [PORT_SLOTS];

  logic [REMOTES-1:0]        bcr_valid;
  logic [REMOTES*TAG_W-1:0]  bcr_tag;
  logic [REMOTES*LAT_W-1:0]  bcr_lat;
  logic [REMOTES*VEC_W-1:0]  bcr_vec;
  logic [SLICES-1:0]         dnr_valid;
  logic [SLICES*TAG_W-1:0]   dnr_tag;

  bit   check_en = 1'b0;
  bit   strict_completion = 1'b1;
  int   reset_at = 0;
  int   used_h [HIST];
  int   pmin_h [HIST];
  int   pmax_h [HIST];
  bit   occ_used_ok [2];
  bit   occ_pois_ok [2];
  bit   occ_reported = 1'b0;

  // wake sources of this cycle
  bit          w_pick_v;
  logic [8:0]  w_pick_tag;
  int          w_pick_cnt;
  vec_t        w_pick_vec;
  vec_t        w_hit;
  vec_t        w_miss;

  function automatic void model_reset();
    for (int e = 0; e < MAXE; e++) begin
      m_valid[e] = 1'b0;
      m_picked[e] = 1'b0;
      m_missed[e] = 1'b0;
      m_own[e] = '0;
    end
    for (int k = 0; k < PORT_SLOTS; k++)
      slot_owner[k] = -1;
    bcr_valid = '0;
    dnr_valid = '0;
  endfunction

  function automatic int model_count();
    int n = 0;
    for (int e = 0; e < MAXE; e++)
      n += int'(m_valid[e]);
    return n;
  endfunction

  function automatic bit entry_vec_empty(int e);
    return ((m_vec[e][0] | m_vec[e][1] | m_own[e]) == '0);
  endfunction

  function automatic bit requests(int e, int free_slots);
    return m_valid[e] && !m_picked[e] && !m_missed[e] &&
           m_woken[e][0] && m_woken[e][1] && m_cnt[e][0] == 0 && m_cnt[e][1] == 0 &&
           (!is_load(m_cls[e]) || free_slots > 0);
  endfunction

  function automatic void wake(int e, int j);
    logic [8:0] t = m_src[e][j];

    // completion first, since it wins over a pick of the same tag
    for (int k = 0; k < SLICES; k++)
      if (dnr_valid[k] && dnr_tag[k*TAG_W +: TAG_W] == t) begin
        m_woken[e][j] = 1'b1;
        m_cnt[e][j] = 0;
        m_vec[e][j] = '0;
        m_pois[e][j] = 0;
        m_fresh[e][j] = 1'b1;
        return;
      end
    if (m_woken[e][j])
      return;

    // own pick
    if (w_pick_v && w_pick_tag == t) begin
      if ((w_pick_vec & w_miss) != '0) begin
        if (m_pois[e][j] == 0)
          m_pois[e][j] = 2;
      end else begin
        m_woken[e][j] = 1'b1;
        m_cnt[e][j] = w_pick_cnt;
        m_vec[e][j] = w_pick_vec & ~w_hit;
        m_pois[e][j] = 0;
        m_fresh[e][j] = 1'b1;
      end
      return;
    end

    // registered remote picks
    for (int k = 0; k < REMOTES; k++)
      if (bcr_valid[k] && bcr_tag[k*TAG_W +: TAG_W] == t) begin
        vec_t bv = bcr_vec[k*VEC_W +: VEC_W];
        if ((bv & w_miss) != '0) begin
          if (m_pois[e][j] == 0)
            m_pois[e][j] = 2;
        end else begin
          m_woken[e][j] = 1'b1;
          m_cnt[e][j] = max2(int'(bcr_lat[k*LAT_W +: LAT_W]) - 4, 0);
          m_vec[e][j] = bv & ~w_hit;
          m_pois[e][j] = 0;
          m_fresh[e][j] = 1'b1;
        end
        return;
      end
  endfunction

  function automatic int find_payload(logic [31:0] payload);
    for (int e = 0; e < MAXE; e++)
      if (m_valid[e] && m_pay[e] === payload)
        return e;
    return -1;
  endfunction

  function automatic int find_free_entry();
    for (int e = 0; e < MAXE; e++)
      if (!m_valid[e])
        return e;
    return -1;
  endfunction

  // One cycle of the model: inputs of cycle m, outputs of cycle m+1.
  function automatic void model_step(int m);
    inrec_t  in   = hin[m % HIST];
    inrec_t  lanes = hin[(m + HIST - 1) % HIST];
    outrec_t o    = hout[(m + 1) % HIST];
    bit      look = check_en && (hin[(m + 1) % HIST].rst_n === 1'b1);
    int      port = int'(in.cfg_load_port);
    int      free_slots = 0;
    int      pred = -1;
    int      act = -1;
    int      xdone = -1;
    int      slot = -1;
    int      used = 0;
    int      pmin = 0;
    int      pmax = 0;
    int      blat = 0;
    vec_t    pv = '0;
    vec_t    hit = in.ver_hit;
    vec_t    miss = in.ver_miss;

    // RESET
    if (in.rst_n !== 1'b1) begin
      if (check_en && (o.iss_valid !== 1'b0 || o.bc_out_valid !== 1'b0 || o.done_out_valid !== 1'b0))
        err($sformatf("valid output after a reset cycle (iss %b bc_out %b done_out %b)",
                      o.iss_valid, o.bc_out_valid, o.done_out_valid));
      if (check_en && (o.iss_dst_valid !== 1'b0 || o.done_out_dst_valid !== 1'b0))
        err($sformatf("dst_valid output after a reset cycle (iss_dst_valid %b done_out_dst_valid %b)",
                      o.iss_dst_valid, o.done_out_dst_valid));
      model_reset();
      check_en = 1'b1;
      reset_at = m;
      used_h[m % HIST] = 0;
      pmin_h[m % HIST] = 0;
      pmax_h[m % HIST] = 0;
      return;
    end

    // OCCUPANCY
    for (int e = 0; e < MAXE; e++)
      if (m_valid[e]) begin
        bit p1 = (m_pois[e][0] == 1) || (m_pois[e][1] == 1);
        bit p2 = (m_pois[e][0] != 0) || (m_pois[e][1] != 0);
        used++;
        pmin += int'(p1);
        pmax += int'(p2);
      end
    used_h[m % HIST] = used;
    pmin_h[m % HIST] = pmin;
    pmax_h[m % HIST] = pmax;
    if (used > ENTRIES)
      err($sformatf("bench wrote %0d entries into a slice of %0d", used, ENTRIES));
    if (check_en && m >= reset_at + 3) begin
      outrec_t oc = hout[m % HIST];
      for (int lag = 0; lag < 2; lag++) begin
        int h = (m - lag) % HIST;
        if (int'(oc.occ_used) != used_h[h] || $isunknown(oc.occ_used))
          occ_used_ok[lag] = 1'b0;
        if (int'(oc.occ_poison) < pmin_h[h] || int'(oc.occ_poison) > pmax_h[h] || $isunknown(oc.occ_poison))
          occ_pois_ok[lag] = 1'b0;
      end
      if (!occ_reported && !occ_used_ok[0] && !occ_used_ok[1]) begin
        err($sformatf("occ_used %0d, the slice holds %0d (%0d a cycle before)",
                      oc.occ_used, used, used_h[(m - 1) % HIST]));
        occ_reported = 1'b1;
      end
      if (!occ_reported && !occ_pois_ok[0] && !occ_pois_ok[1]) begin
        err($sformatf("occ_poison %0d, the slice holds %0d to %0d poisoned entries",
                      oc.occ_poison, pmin, pmax));
        occ_reported = 1'b1;
      end
    end

    // COMPLETION ELIGIBILITY
    for (int e = 0; e < MAXE; e++)
      if (m_valid[e] && m_picked[e] && m_elig[e] < 0 &&
          m >= m_pickc[e] + lat_min1(int'(m_lat[e])) && entry_vec_empty(e))
        m_elig[e] = m;

    // SELECT
    for (int k = 0; k < PORT_SLOTS; k++)
      free_slots += int'(slot_owner[k] < 0);
    for (int e = 0; e < MAXE; e++)
      if (requests(e, free_slots) && (pred < 0 || m_seq[e] < m_seq[pred]))
        pred = e;

    act = pred;
    if (look) begin
      if (o.iss_valid === 1'b1) begin
        int e = find_payload(o.iss_payload);
        if (e < 0)
          err($sformatf("iss_ shows payload %h, which is in no entry", o.iss_payload));
        else if (pred < 0)
          err($sformatf("uid %0d picked, but no entry requests (it waits on %s)", uid_of(o.iss_payload),
                        m_picked[e] ? "nothing, it is picked" : m_missed[e] ? "its fill" : "a source"));
        else if (e != pred)
          err($sformatf("uid %0d picked, expected the oldest requesting uid %0d", uid_of(o.iss_payload),
                        uid_of(m_pay[pred])));
        act = e;
      end else begin
        if (o.iss_valid !== 1'b0)
          err("iss_valid unknown");
        if (pred >= 0)
          err($sformatf("no pick, expected uid %0d", uid_of(m_pay[pred])));
        act = -1;
      end
    end

    if (act >= 0) begin
      // slot of a load
      if (is_load(m_cls[act])) begin
        if (look && o.iss_valid === 1'b1) begin
          slot = int'(o.iss_slot);
          if (slot >= PORT_SLOTS || $isunknown(o.iss_slot)) begin
            err($sformatf("load uid %0d on iss_slot %0d", uid_of(m_pay[act]), o.iss_slot));
            slot = -1;
          end else if (slot_owner[slot] >= 0) begin
            err($sformatf("load uid %0d given slot %0d, which uid %0d holds", uid_of(m_pay[act]), slot,
                          uid_of(m_pay[slot_owner[slot]])));
            slot = -1;
          end
        end
        if (slot < 0)
          for (int k = PORT_SLOTS - 1; k >= 0; k--)
            if (slot_owner[k] < 0)
              slot = k;
      end
      pv = m_vec[act][0] | m_vec[act][1];
      if (slot >= 0)
        pv[9 * port + slot] = 1'b1;
      blat = int'(m_lat[act]);
      if (is_load(m_cls[act]) && m_replay[act])
        blat = max2(blat, int'(REPLAY_LAT));

      // issue record
      if (look && o.iss_valid === 1'b1) begin
        if (o.iss_class !== m_cls[act] || o.iss_dst_valid !== m_dstv[act] || o.iss_dst !== m_dst[act] ||
            o.iss_src0 !== m_src[act][0] || o.iss_src1 !== m_src[act][1])
          err($sformatf("uid %0d issue record class %0d dst %b %0d src %0d %0d, dispatched %0d %b %0d %0d %0d",
                        uid_of(m_pay[act]), o.iss_class, o.iss_dst_valid, o.iss_dst, o.iss_src0, o.iss_src1,
                        m_cls[act], m_dstv[act], m_dst[act], m_src[act][0], m_src[act][1]));
        // a verdict of the pick cycle reaches the record, a hit clearing its bit and a miss keeping it
        if (o.iss_vec !== (pv & ~hit))
          err($sformatf("uid %0d iss_vec %h, expected %h", uid_of(m_pay[act]), o.iss_vec, pv & ~hit));
      end

      // broadcast
      if (look) begin
        bit want = ((pv & miss) == '0) && m_dstv[act];
        if (o.bc_out_valid !== want)
          err($sformatf("uid %0d bc_out_valid %b, expected %b", uid_of(m_pay[act]), o.bc_out_valid, want));
        else if (want) begin
          bit lat_ok = int'(o.bc_out_lat) == blat;
          if (blat == 0 && o.bc_out_lat == 1)
            lat_ok = 1'b1;
          if (is_load(m_cls[act]) && m_replay[act] && m_repick[act] > 0 && o.bc_out_lat == m_lat[act])
            lat_ok = 1'b1;
          if (o.bc_out_tag !== m_dst[act] || o.bc_out_vec !== (pv & ~hit) || !lat_ok)
            err($sformatf("uid %0d bc_out tag %0d lat %0d vec %h, expected %0d %0d %h", uid_of(m_pay[act]),
                          o.bc_out_tag, o.bc_out_lat, o.bc_out_vec, m_dst[act], blat, pv & ~hit));
          else
            blat = int'(o.bc_out_lat);
        end
      end
    end else if (look && o.bc_out_valid !== 1'b0) begin
      err("bc_out_valid without a pick");
    end

    // COMPLETION
    if (look) begin
      int oldest = -1;
      for (int e = 0; e < MAXE; e++)
        if (m_valid[e] && m_elig[e] >= 0 && (oldest < 0 || m_seq[e] < m_seq[oldest]))
          oldest = e;
      if (o.done_out_valid === 1'b1) begin
        // Ops without a destination may share a tag with each other and with
        // a producer. The entry is the oldest with the tag that is complete
        // and allowed by age, then complete, then any, each time with the
        // reported dst_valid first.
        for (int pass = 0; pass < 6 && xdone < 0; pass++)
          for (int e = 0; e < MAXE; e++)
            if (m_valid[e] && m_dst[e] === o.done_out_tag &&
                (pass % 2 == 1 || m_dstv[e] === o.done_out_dst_valid) &&
                (pass >= 4 || m_elig[e] >= 0) &&
                (pass >= 2 || oldest < 0 || !(m_seq[oldest] < m_seq[e] && m_elig[oldest] <= m_elig[e])) &&
                (xdone < 0 || m_seq[e] < m_seq[xdone]))
              xdone = e;
        if (xdone < 0)
          err($sformatf("done_out tag %0d names no entry", o.done_out_tag));
        else if (o.done_out_dst_valid !== m_dstv[xdone])
          err($sformatf("uid %0d completed with done_out_dst_valid %b, dispatched with dsp_dst_valid %b",
                        uid_of(m_pay[xdone]), o.done_out_dst_valid, m_dstv[xdone]));
        else if (m_elig[xdone] < 0)
          err($sformatf("uid %0d completed early (picked %s at %0d, latency %0d, vector %h, %s)",
                        uid_of(m_pay[xdone]), m_picked[xdone] ? "" : "and cancelled", m_pickc[xdone],
                        m_lat[xdone], m_vec[xdone][0] | m_vec[xdone][1] | m_own[xdone],
                        m_missed[xdone] ? "missed" : "not missed"));
        else if (m_seq[oldest] < m_seq[xdone] && m_elig[oldest] <= m_elig[xdone])
          err($sformatf("uid %0d completed before the older uid %0d, complete since %0d",
                        uid_of(m_pay[xdone]), uid_of(m_pay[oldest]), m_elig[oldest]));
        if (xdone >= 0) begin
          int id = uid_of(m_pay[xdone]);
          if (!u_done_n.exists(id))
            u_done_n[id] = 0;
          u_done_n[id]++;
          u_done_at[id] = m + 1;
        end
      end else begin
        if (o.done_out_valid !== 1'b0)
          err("done_out_valid unknown");
        else if (strict_completion && oldest >= 0)
          err($sformatf("uid %0d complete since %0d, but no completion reported", uid_of(m_pay[oldest]),
                        m_elig[oldest]));
      end
    end

    // WAKE
    w_pick_v = (act >= 0) && m_dstv[act];
    w_pick_tag = (act >= 0) ? m_dst[act] : '0;
    w_pick_cnt = lat_min1(blat) - 1;
    w_pick_vec = pv;
    w_hit = hit;
    w_miss = miss;
    for (int e = 0; e < MAXE; e++) begin
      m_fresh[e][0] = 1'b0;
      m_fresh[e][1] = 1'b0;
    end
    for (int e = 0; e < MAXE; e++)
      if (m_valid[e])
        for (int j = 0; j < 2; j++) begin
          wake(e, j);
          if (!m_fresh[e][j] && m_woken[e][j] && m_cnt[e][j] > 0)
            m_cnt[e][j]--;
        end

    // PICK AND FREE
    if (act >= 0) begin
      m_picked[act] = 1'b1;
      m_pickc[act] = m;
      m_elig[act] = -1;
      if (m_replay[act])
        m_repick[act]++;
      m_slot[act] = slot;
      if (slot >= 0) begin
        slot_owner[slot] = act;
        m_own[act][9 * port + slot] = 1'b1;
      end
      picks_seen++;
    end
    if (xdone >= 0)
      m_valid[xdone] = 1'b0;

    // ALLOCATION
    // Lanes are written one cycle after they are driven, so they take the
    // input register's content and compare with this cycle's wakes.
    for (int i = 0; i < LANES; i++)
      if (lanes.rst_n === 1'b1 && lanes.dsp_valid[i]) begin
        int e = find_free_entry();
        if (e < 0) begin
          err("model out of entries");
          break;
        end
        m_valid[e] = 1'b1;
        m_seq[e] = next_seq++;
        m_cls[e] = lanes.dsp_class[i*CLASS_W +: CLASS_W];
        m_dstv[e] = lanes.dsp_dst_valid[i];
        m_dst[e] = lanes.dsp_dst[i*TAG_W +: TAG_W];
        m_lat[e] = lanes.dsp_lat[i*LAT_W +: LAT_W];
        m_pay[e] = lanes.dsp_payload[i*PAYLOAD_W +: PAYLOAD_W];
        m_src[e][0] = lanes.dsp_src0[i*TAG_W +: TAG_W];
        m_src[e][1] = lanes.dsp_src1[i*TAG_W +: TAG_W];
        m_picked[e] = 1'b0;
        m_missed[e] = 1'b0;
        m_replay[e] = 1'b0;
        m_repick[e] = 0;
        m_slot[e] = -1;
        m_own[e] = '0;
        m_elig[e] = -1;
        for (int j = 0; j < 2; j++) begin
          m_woken[e][j] = (j == 0) ? lanes.dsp_src0_ready[i] : lanes.dsp_src1_ready[i];
          m_cnt[e][j] = 0;
          m_vec[e][j] = '0;
          m_pois[e][j] = 0;
          m_fresh[e][j] = 1'b0;
          wake(e, j);
        end
      end

    // HIT
    for (int k = 0; k < PORT_SLOTS; k++)
      if ((hit[9 * port + k] || miss[9 * port + k]) && slot_owner[k] < 0)
        err($sformatf("bench gave a verdict to the free slot %0d", k));
    for (int e = 0; e < MAXE; e++)
      if (m_valid[e]) begin
        m_vec[e][0] &= ~hit;
        m_vec[e][1] &= ~hit;
        m_own[e] &= ~hit;
      end
    for (int k = 0; k < PORT_SLOTS; k++)
      if (hit[9 * port + k])
        slot_owner[k] = -1;

    // MISS
    for (int e = 0; e < MAXE; e++)
      if (m_valid[e]) begin
        bit cancel = 1'b0;
        for (int j = 0; j < 2; j++)
          if ((m_vec[e][j] & miss) != '0) begin
            m_woken[e][j] = 1'b0;
            m_cnt[e][j] = 0;
            m_vec[e][j] = '0;
            m_pois[e][j] = 1;
            cancel = 1'b1;
          end
        if (cancel && m_picked[e]) begin
          m_picked[e] = 1'b0;
          m_elig[e] = -1;
        end
      end
    for (int k = 0; k < PORT_SLOTS; k++)
      if (miss[9 * port + k] && slot_owner[k] >= 0) begin
        int l = slot_owner[k];
        slot_owner[k] = -1;
        m_own[l][9 * port + k] = 1'b0;
        if (m_picked[l] && m_slot[l] == k) begin
          m_picked[l] = 1'b0;
          m_elig[l] = -1;
          m_missed[l] = 1'b1;
          m_mid[l] = in.ver_miss_id[port*MISSID_W +: MISSID_W];
          if (in.ver_filled[port]) begin
            m_missed[l] = 1'b0;
            m_replay[l] = 1'b1;
            m_repick[l] = 0;
          end
        end
      end

    // FILL
    if (in.fill_valid)
      for (int e = 0; e < MAXE; e++)
        if (m_valid[e] && m_missed[e] && m_mid[e] == in.fill_id) begin
          m_missed[e] = 1'b0;
          m_replay[e] = 1'b1;
          m_repick[e] = 0;
        end

    // INPUT REGISTERS
    for (int k = 0; k < REMOTES; k++) begin
      vec_t bv = in.bc_in_vec[k*VEC_W +: VEC_W];
      bcr_valid[k] = in.bc_in_valid[k] && ((bv & miss) == '0);
      bcr_tag[k*TAG_W +: TAG_W] = in.bc_in_tag[k*TAG_W +: TAG_W];
      bcr_lat[k*LAT_W +: LAT_W] = in.bc_in_lat[k*LAT_W +: LAT_W];
      bcr_vec[k*VEC_W +: VEC_W] = bv & ~hit;
    end
    dnr_valid = in.done_in_valid;
    dnr_tag = in.done_in_tag;
  endfunction

  // OTHER SLICES
  bit          r_used    [RMAX];
  logic [8:0]  r_tag     [RMAX];
  logic [3:0]  r_lat     [RMAX];
  vec_t        r_vec     [RMAX];
  int          r_lane    [RMAX];
  int          r_state   [RMAX];    // 0 waits to broadcast, 1 broadcast, 2 missed load waiting for its fill
  int          r_bc_at   [RMAX];
  int          r_sent_at [RMAX];
  int          r_done_at [RMAX];    // -1 when ready, -2 held by the test, else not before that cycle
  int          r_done_min[RMAX];
  int          r_hit_at  [RMAX];
  bit          r_load    [RMAX];
  bit          r_replay  [RMAX];
  bit          r_autovec [RMAX];
  int          r_pol     [RMAX];    // first verdict of a load: POLICY_RATE, POLICY_HIT or a fill offset
  int          r_mid     [RMAX];
  int          r_slot    [RMAX];    // slot a test asks for, or -1

  int          rs_owner   [PORT_SLOTS];
  int          rs_pick    [PORT_SLOTS];
  int          rs_verdict [PORT_SLOTS];
  int          rs_release [PORT_SLOTS];
  bit          rs_decided [PORT_SLOTS];
  bit          rs_miss    [PORT_SLOTS];
  int          rs_mid     [PORT_SLOTS];
  bit          rs_merged  [PORT_SLOTS];

  // LOAD PIPE
  verdict_t    ov_q[$];
  int          fq_at[$];
  int          fq_id[$];
  bit          fq_optional[$];
  bit          id_busy    [IDS];
  int          id_free_at [IDS];
  int          id_verdict [IDS];

  // TOP VIEW OF THE SLICE
  int          outstanding = 0;
  int          own_uid [int];         // producers by destination tag
  int          own_tags[$];
  int          own_plain[$];          // uids of ops without a destination
  int          u_slot  [int];

  function automatic int done_lane(int lane);
    return (lane < own_lane) ? lane : lane + 1;
  endfunction

  function automatic int remote_new(logic [8:0] tag, int lat, vec_t vec, int lane, int bc_at, int done_cycle, bit load);
    for (int r = 0; r < RMAX; r++)
      if (!r_used[r]) begin
        r_used[r] = 1'b1;
        r_tag[r] = tag;
        r_lat[r] = LAT_W'(lat);
        r_vec[r] = vec;
        r_lane[r] = lane;
        r_state[r] = 0;
        r_bc_at[r] = bc_at;
        r_sent_at[r] = -100;
        r_done_at[r] = done_cycle;
        r_done_min[r] = 0;
        r_hit_at[r] = -100;
        r_load[r] = load;
        r_replay[r] = 1'b0;
        r_autovec[r] = 1'b0;
        r_pol[r] = POLICY_RATE;
        r_mid[r] = 0;
        r_slot[r] = -1;
        tag_busy[tag] = 1'b1;
        return r;
      end
    err("bench ran out of remote ops");
    return 0;
  endfunction

  function automatic int remote_count();
    int n = 0;
    for (int r = 0; r < RMAX; r++)
      n += int'(r_used[r]);
    return n;
  endfunction

  function automatic int alloc_id();
    int start = urange(0, IDS - 1);
    for (int k = 0; k < IDS; k++) begin
      int id = (start + k) % IDS;
      if (!id_busy[id] && id_free_at[id] <= cyc) begin
        id_busy[id] = 1'b1;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void release_id(int id, int at);
    id_busy[id] = 1'b0;
    id_free_at[id] = at + 1;
  endfunction

  // fill offset from the verdict: negative or 0 with a fill on fill_, 100 merged alone, positive later
  function automatic int random_fill_offset();
    case (urange(0, 9))
      0: return -2;
      1: return -1;
      2: return 0;
      3: return 100;
      default: return urange(1, 14);
    endcase
  endfunction

  function automatic void schedule_fill(int at, int id, bit optional);
    fq_at.push_back(at);
    fq_id.push_back(id);
    fq_optional.push_back(optional);
  endfunction

  function automatic void top_reset();
    foreach (own_tags[i]) begin
      int t = own_tags[i];
      if (own_uid.exists(t)) begin
        u_disp.delete(own_uid[t]);
        own_uid.delete(t);
      end
      tag_busy[t] = 1'b0;
    end
    own_tags.delete();
    foreach (own_plain[i])
      if (!u_done_n.exists(own_plain[i]))
        u_disp.delete(own_plain[i]);
    own_plain.delete();
    outstanding = 0;
    ov_q.delete();
    fq_at.delete();
    fq_id.delete();
    fq_optional.delete();
    for (int id = 0; id < IDS; id++) begin
      id_busy[id] = 1'b0;
      id_free_at[id] = 0;
    end
    for (int r = 0; r < RMAX; r++)
      if (r_used[r]) begin
        tag_busy[r_tag[r]] = 1'b0;
        r_used[r] = 1'b0;
      end
    for (int k = 0; k < PORT_SLOTS; k++) begin
      rs_owner[k] = -1;
      rs_release[k] = -100;
    end
  endfunction

  // slots that a broadcast of cycle n may carry: picked six cycles before at the latest, not yet resolved
  function automatic vec_t live_slots(int n);
    vec_t v = '0;
    int port = int'(tb_port);
    foreach (ov_q[i])
      if (ov_q[i].pick <= n - 6 && ov_q[i].at >= n)
        v[9 * port + ov_q[i].slot] = 1'b1;
    for (int k = 0; k < PORT_SLOTS; k++)
      if (rs_owner[k] >= 0 && rs_pick[k] <= n - 6 && rs_verdict[k] >= n)
        v[9 * (1 - port) + k] = 1'b1;
    return v;
  endfunction

  function automatic int remote_rebroadcast_delay();
    return urange(10, 18);
  endfunction

  // verdicts of the last cycle seen by the other slices
  function automatic void remote_apply_verdicts(int n);
    inrec_t p = hin[(n - 1) % HIST];
    if (p.rst_n !== 1'b1)
      return;
    for (int r = 0; r < RMAX; r++)
      if (r_used[r]) begin
        if ((r_vec[r] & p.ver_hit) != '0) begin
          r_vec[r] &= ~p.ver_hit;
          r_hit_at[r] = n - 1;
        end
        if ((r_vec[r] & p.ver_miss) != '0) begin
          r_state[r] = 0;
          r_vec[r] = '0;
          r_bc_at[r] = n + remote_rebroadcast_delay();
        end
      end
  endfunction

  function automatic void remote_broadcasts(ref inrec_t d, input int n);
    int port = int'(tb_port);
    for (int r = 0; r < RMAX; r++)
      if (r_used[r] && r_state[r] == 0 && r_bc_at[r] >= 0 && r_bc_at[r] <= n && !d.bc_in_valid[r_lane[r]]) begin
        int lat = int'(r_lat[r]);
        vec_t v = r_vec[r];
        if (r_load[r]) begin
          int k = -1;
          bit holds = 1'b0;
          for (int s = 0; s < PORT_SLOTS; s++)
            holds |= (rs_owner[s] == r);
          for (int s = 0, first = urange(0, PORT_SLOTS - 1); s < PORT_SLOTS; s++)
            if (k < 0 && rs_owner[(first + s) % PORT_SLOTS] < 0 && rs_release[(first + s) % PORT_SLOTS] <= n - 3)
              k = (first + s) % PORT_SLOTS;
          if (r_slot[r] >= 0)
            k = (rs_owner[r_slot[r]] < 0 && rs_release[r_slot[r]] <= n - 3) ? r_slot[r] : -1;
          if (k < 0 || holds)
            continue;
          rs_owner[k] = r;
          rs_pick[k] = n - 2;
          rs_verdict[k] = n + 6;
          rs_decided[k] = 1'b0;
          v[9 * (1 - port) + k] = 1'b1;
          if (r_replay[r])
            lat = max2(lat, int'(REPLAY_LAT));
        end
        if (r_autovec[r] && !r_replay[r] && chance(remote_vec_rate))
          v |= live_slots(n) & vec_t'(rnd()) & vec_t'(rnd());
        r_vec[r] = v;
        r_state[r] = 1;
        r_sent_at[r] = n;
        r_done_min[r] = n + lat_min1(lat);
        if (r_load[r])
          r_done_min[r] = max2(r_done_min[r], n + 9);
        d.bc_in_valid[r_lane[r]] = 1'b1;
        d.bc_in_tag[r_lane[r]*TAG_W +: TAG_W] = r_tag[r];
        d.bc_in_lat[r_lane[r]*LAT_W +: LAT_W] = LAT_W'(lat);
        d.bc_in_vec[r_lane[r]*VEC_W +: VEC_W] = v;
      end
  endfunction

  function automatic void remote_completions(ref inrec_t d, input int n);
    for (int r = 0; r < RMAX; r++)
      if (r_used[r] && r_state[r] == 1 && r_vec[r] == '0 && n >= r_done_min[r] && n >= r_hit_at[r] + 3 &&
          !d.done_in_valid[done_lane(r_lane[r])] && r_done_at[r] != -2 &&
          (r_done_at[r] >= 0 ? n >= r_done_at[r] : chance(500))) begin
        int lane = done_lane(r_lane[r]);
        d.done_in_valid[lane] = 1'b1;
        d.done_in_tag[lane*TAG_W +: TAG_W] = r_tag[r];
        tag_completed(int'(r_tag[r]), n);
        r_used[r] = 1'b0;
      end
  endfunction

  // The power virus misses on a grid of 16 cycles, with the first verdict at or after each point
  function automatic int rate_offset(int at, int permille);
    if (virus_mode) begin
      if (at < virus_miss_next)
        return POLICY_HIT;
      while (virus_miss_next <= at)
        virus_miss_next += 16;
      return 3;
    end
    return chance(permille) ? random_fill_offset() : POLICY_HIT;
  endfunction

  // miss report two cycles before the verdict: take a fill buffer and plan the fill
  function automatic bit plan_miss(int offset, int at, output int id, output bit merged);
    merged = 1'b0;
    id = -1;
    if (offset == POLICY_HIT)
      return 1'b0;
    id = alloc_id();
    if (id < 0)
      return 1'b0;
    id_verdict[id] = at;
    if (offset == 100) begin
      merged = 1'b1;
    end else if (offset < 0) begin
      merged = 1'b1;
      schedule_fill(at + offset, id, 1'b1);
    end else begin
      schedule_fill(at + offset, id, 1'b0);
    end
    if (merged)
      release_id(id, at);
    return 1'b1;
  endfunction

  function automatic void own_verdicts(ref inrec_t d, input int n);
    int port = int'(tb_port);
    for (int i = 0; i < ov_q.size(); i++) begin
      int uid = uid_of(ov_q[i].payload);
      if (hold_verdicts && ov_q[i].at <= n + 2) begin
        ov_q[i].at = n + 3;
        ov_q[i].decided = 1'b1;
        ov_q[i].miss = 1'b0;
      end
      if (!ov_q[i].decided && ov_q[i].at - 2 <= n) begin
        int offset;
        int id;
        bit merged;
        ov_q[i].decided = 1'b1;
        if (u_misses.exists(uid) && u_misses[uid] > 0)
          offset = POLICY_HIT;
        else if (u_fill_pol.exists(uid))
          offset = u_fill_pol[uid];
        else
          offset = rate_offset(ov_q[i].at, miss_permille);
        ov_q[i].miss = plan_miss(offset, ov_q[i].at, id, merged);
        ov_q[i].id = id;
        ov_q[i].merged = merged;
        if (ov_q[i].miss) begin
          if (!u_misses.exists(uid))
            u_misses[uid] = 0;
          u_misses[uid]++;
        end
      end
    end
    for (int i = ov_q.size() - 1; i >= 0; i--)
      if (ov_q[i].at == n) begin
        int b = 9 * port + ov_q[i].slot;
        if (ov_q[i].miss) begin
          d.ver_miss[b] = 1'b1;
          d.ver_miss_id[port*MISSID_W +: MISSID_W] = MISSID_W'(ov_q[i].id);
          d.ver_filled[port] = ov_q[i].merged;
        end else begin
          d.ver_hit[b] = 1'b1;
        end
        ov_q.delete(i);
      end
  endfunction

  function automatic void remote_verdicts(ref inrec_t d, input int n);
    int other = 1 - int'(tb_port);
    for (int k = 0; k < PORT_SLOTS; k++)
      if (rs_owner[k] >= 0) begin
        int r = rs_owner[k];
        if (!rs_decided[k] && rs_verdict[k] - 2 <= n) begin
          int offset;
          int id;
          bit merged;
          rs_decided[k] = 1'b1;
          if (r_replay[r])
            offset = POLICY_HIT;
          else if (r_pol[r] != POLICY_RATE)
            offset = r_pol[r];
          else
            offset = rate_offset(rs_verdict[k], remote_miss_permille);
          rs_miss[k] = plan_miss(offset, rs_verdict[k], id, merged);
          rs_mid[k] = id;
          rs_merged[k] = merged;
        end
        if (rs_verdict[k] == n) begin
          int b = 9 * other + k;
          if (rs_miss[k]) begin
            d.ver_miss[b] = 1'b1;
            d.ver_miss_id[other*MISSID_W +: MISSID_W] = MISSID_W'(rs_mid[k]);
            d.ver_filled[other] = rs_merged[k];
          end else begin
            d.ver_hit[b] = 1'b1;
          end
          rs_owner[k] = -1;
          rs_release[k] = n;
        end
      end
  endfunction

  // missed loads of the other port, once every verdict of the cycle is known
  function automatic void remote_mark_missed(ref inrec_t d, input int n);
    int other = 1 - int'(tb_port);
    for (int k = 0; k < PORT_SLOTS; k++) begin
      int b = 9 * other + k;
      if (d.ver_miss[b])
        for (int r = 0; r < RMAX; r++)
          if (r_used[r] && r_load[r] && r_state[r] == 1 && r_vec[r][b] &&
              ((r_vec[r] & ~(vec_t'(1) << b) & d.ver_miss) == '0)) begin
            r_vec[r][b] = 1'b0;
            r_replay[r] = 1'b1;
            if (d.ver_filled[other]) begin
              r_state[r] = 0;
              r_bc_at[r] = n + urange(3, 5);
            end else begin
              r_state[r] = 2;
              r_mid[r] = int'(d.ver_miss_id[other*MISSID_W +: MISSID_W]);
            end
          end
    end
  endfunction

  function automatic void drive_fills(ref inrec_t d, input int n);
    int pick = -1;
    if (fill_now_q.size() > 0) begin
      d.fill_valid = 1'b1;
      d.fill_id = MISSID_W'(fill_now_q[0]);
      fill_now_q.delete();
    end
    pick = -1;
    for (int i = 0; i < fq_at.size(); i++)
      if (pick < 0 && fq_at[i] <= n)
        pick = i;
    if (pick >= 0 && !d.fill_valid) begin
      int id = fq_id[pick];
      d.fill_valid = 1'b1;
      d.fill_id = MISSID_W'(id);
      if (!fq_optional[pick])
        release_id(id, max2(n, id_verdict[id]));
      for (int r = 0; r < RMAX; r++)
        if (r_used[r] && r_state[r] == 2 && r_mid[r] == id) begin
          r_state[r] = 0;
          r_bc_at[r] = n + urange(3, 6);
        end
      fq_at.delete(pick);
      fq_id.delete(pick);
      fq_optional.delete(pick);
    end
    // an optional fill that found the port busy is simply not sent
    for (int i = fq_at.size() - 1; i >= 0; i--)
      if (fq_optional[i] && fq_at[i] < n) begin
        fq_at.delete(i);
        fq_id.delete(i);
        fq_optional.delete(i);
      end
  endfunction

  // RANDOM TRAFFIC
  function automatic logic [TAG_W-1:0] pick_source(int n, output bit ready);
    int kind = urange(0, 99);
    ready = 1'b1;
    if (kind < ready_share)
      return '0;
    if (kind < ready_share + 35 && own_tags.size() > 0) begin
      int t = own_tags[urange(0, own_tags.size() - 1)];
      ready = 1'b0;
      return TAG_W'(t);
    end
    // a producer on bc_in in this cycle, compared as the lane is written, or
    // in the last cycle, compared while the lane is in the input register
    if (chance(compare_rate)) begin
      int sent;
      sent = n - urange(0, 1);
      for (int r = 0; r < RMAX; r++)
        if (r_used[r] && r_state[r] == 1 && r_sent_at[r] == sent) begin
          ready = 1'b0;
          return r_tag[r];
        end
    end
    if (!virus_mode && kind < 90) begin
      int r = urange(0, RMAX - 1);
      for (int k = 0; k < RMAX; k++) begin
        int q = (r + k) % RMAX;
        if (r_used[q]) begin
          ready = 1'b0;
          return r_tag[q];
        end
      end
    end
    // a recently completed producer: ready unless its completion is on done_in in this cycle
    for (int k = 0; k < 16; k++) begin
      int t = urange(1, TAGS - 1);
      if (!tag_busy[t] && tag_done_at[t] >= n - 6 && tag_done_at[t] <= n) begin
        ready = (tag_done_at[t] <= n - 1) ? 1'b1 : bit'(urange(0, 1));
        return TAG_W'(t);
      end
    end
    return '0;
  endfunction

  // any value on dsp_dst, most often the tag of a producer in flight
  function automatic logic [TAG_W-1:0] plain_tag();
    int r = urange(0, RMAX - 1);
    case (urange(0, 4))
      0: if (own_tags.size() > 0)
           return TAG_W'(own_tags[urange(0, own_tags.size() - 1)]);
      1: for (int k = 0; k < RMAX; k++)
           if (r_used[(r + k) % RMAX])
             return r_tag[(r + k) % RMAX];
      2: return '0;
      default: ;
    endcase
    return TAG_W'(rnd());
  endfunction

  function automatic uop_t random_uop(int n);
    uop_t u;
    logic [CLASS_W-1:0] cls;
    int lat;
    int kind = urange(0, 99);
    bit r0;
    bit r1;
    logic [TAG_W-1:0] s0;
    logic [TAG_W-1:0] s1;
    if (kind < load_share)
      cls = OP_LOAD;
    else if (kind < 80)
      cls = CLASS_W'(urange(0, 3));
    else if (kind < 88)
      cls = OP_STORE;
    else if (kind < 96)
      cls = OP_MUL;
    else
      cls = OP_DIV;
    case (cls)
      OP_LOAD: lat = chance(800) ? 4 : urange(0, 12);
      OP_MUL:  lat = 3;
      OP_DIV:  lat = virus_mode ? 12 : urange(5, 15);
      default: lat = chance(800) ? 1 : urange(0, 3);
    endcase
    s0 = pick_source(n, r0);
    s1 = chance(500) ? pick_source(n, r1) : '0;
    if (s1 == '0)
      r1 = 1'b1;
    u = make_op(cls, lat, s0, r0, s1, r1);
    if (chance((cls == OP_STORE) ? 3 * plain_rate : plain_rate))
      u = without_dst(u, plain_tag());
    return u;
  endfunction

  function automatic void random_remote(int n);
    for (int k = 0; k < 3; k++)
      if (remote_count() < 60 && chance(remote_rate)) begin
        int lane = urange(0, REMOTES - 1);
        bit load = (lane == remote_load_lane);
        int lat = load ? 4 : (chance(remote_long) ? urange(0, 15) : 1);
        int r = remote_new(alloc_tag(), lat, '0, lane, n + urange(0, 6), -1, load);
        r_autovec[r] = 1'b1;
      end
  endfunction

  function automatic void random_lanes(int n);
    int room = ENTRIES - outstanding - lane_q.size();
    int want = urange(0, LANES);
    if (!virus_mode && outstanding > depth_target)
      want = 0;
    if (burst_rate > 0)
      want = (room >= LANES && chance(burst_rate)) ? LANES : 0;
    if (want > room)
      want = room;

    // any subset of the lanes, as steering leaves holes for other classes
    for (int lane = 0, left = want; lane < LANES && left > 0; lane++)
      if (urange(0, LANES - lane - 1) < left) begin
        send_at(lane, random_uop(n));
        left--;
      end
  endfunction

  // DRIVER
  function automatic void place_lanes(ref inrec_t d, input int n);
    bit used [LANES];
    int free = ENTRIES - outstanding;
    for (int i = 0; i < LANES; i++)
      used[i] = 1'b0;
    if (lane_q.size() > free)
      err($sformatf("test sends %0d ops into a slice with %0d free entries", lane_q.size(), free));
    for (int q = 0; q < lane_q.size(); q++) begin
      int lane = lane_pos_q[q];
      uop_t u = lane_q[q];
      if (lane < 0)
        for (int i = LANES - 1; i >= 0; i--)
          if (!used[i] && (lane < 0 || i < lane))
            lane = i;
      // a requested lane keeps its place and the others fill round it
      if (lane < 0 || used[lane]) begin
        err("test sends more than six ops in one cycle");
        break;
      end
      used[lane] = 1'b1;
      // A completion on done_in before this cycle is compared before the lane's
      // write cycle, so the top must send that source ready.
      if (!u.rdy0 && !tag_busy[u.src0] && tag_done_at[u.src0] < n)
        err($sformatf("bench fault: source %0d sent not ready after its completion", u.src0));
      if (!u.rdy1 && !tag_busy[u.src1] && tag_done_at[u.src1] < n)
        err($sformatf("bench fault: source %0d sent not ready after its completion", u.src1));
      d.dsp_valid[lane] = 1'b1;
      d.dsp_class[lane*CLASS_W +: CLASS_W] = u.cls;
      d.dsp_dst_valid[lane] = u.dstv;
      d.dsp_dst[lane*TAG_W +: TAG_W] = u.dst;
      d.dsp_lat[lane*LAT_W +: LAT_W] = u.lat;
      d.dsp_src0[lane*TAG_W +: TAG_W] = u.src0;
      d.dsp_src1[lane*TAG_W +: TAG_W] = u.src1;
      d.dsp_src0_ready[lane] = u.rdy0;
      d.dsp_src1_ready[lane] = u.rdy1;
      d.dsp_payload[lane*PAYLOAD_W +: PAYLOAD_W] = u.payload;
      outstanding++;
      if (u.dstv) begin
        own_uid[int'(u.dst)] = uid_of(u.payload);
        own_tags.push_back(int'(u.dst));
        tag_busy[u.dst] = 1'b1;
      end else begin
        own_plain.push_back(uid_of(u.payload));
        plain_sent++;
        plain_shared += int'(tag_busy[u.dst]);
      end
      u_disp[uid_of(u.payload)] = n;
    end
    lane_q.delete();
    lane_pos_q.delete();
  endfunction

  function automatic void drive_cycle();
    inrec_t d = '0;
    int n = cyc;
    bit trust = check_en && !tb_scan_en;
    d.rst_n = tb_rst_n;
    d.cfg_load_port = tb_port;
    d.scan_en = tb_scan_en;
    if (tb_scan_en)
      d.scan_in = 8'(rnd());

    if (!tb_rst_n) begin
      top_reset();
      lane_q.delete();
      lane_pos_q.delete();
      if (reset_noise) begin
        d.dsp_valid = LANES'(rnd());
        d.dsp_class = (LANES*CLASS_W)'(rnd());
        d.dsp_dst_valid = LANES'(rnd());
        d.dsp_dst = (LANES*TAG_W)'({rnd(), rnd()});
        d.dsp_lat = (LANES*LAT_W)'(rnd());
        d.dsp_src0 = (LANES*TAG_W)'({rnd(), rnd()});
        d.dsp_src1 = (LANES*TAG_W)'({rnd(), rnd()});
        d.dsp_src0_ready = LANES'(rnd());
        d.dsp_src1_ready = LANES'(rnd());
        d.dsp_payload = {rnd(), rnd(), rnd(), rnd(), rnd(), rnd()};
      end
    end else begin
      // relay of this slice's own completion, only for a producer
      if (trust && hin[(n - 1) % HIST].rst_n === 1'b1 && hout[(n - 1) % HIST].done_out_valid === 1'b1 &&
          hout[(n - 1) % HIST].done_out_dst_valid === 1'b1) begin
        int t = int'(hout[(n - 1) % HIST].done_out_tag);
        d.done_in_valid[own_lane] = 1'b1;
        d.done_in_tag[own_lane*TAG_W +: TAG_W] = TAG_W'(t);
        tag_completed(t, n);
      end

      // The entry is free once done_out reports it. The model finds the uid,
      // since ops without a destination cannot be told apart by their tag.
      if (trust && hin[(n - 1) % HIST].rst_n === 1'b1 && done_out_valid === 1'b1) begin
        int t = int'(done_out_tag);
        outstanding--;
        if (done_out_dst_valid === 1'b1) begin
          for (int i = own_tags.size() - 1; i >= 0; i--)
            if (own_tags[i] == t)
              own_tags.delete(i);
          own_uid.delete(t);
        end
      end

      remote_apply_verdicts(n);
      if (auto_remote)
        random_remote(n);
      remote_broadcasts(d, n);
      remote_completions(d, n);
      own_verdicts(d, n);
      remote_verdicts(d, n);
      remote_mark_missed(d, n);
      drive_fills(d, n);
      if (auto_traffic)
        random_lanes(n);
      place_lanes(d, n);
    end

    drv = d;
    hin[n % HIST] = d;
  endfunction

  // VIRUS STRETCH
  // The longest run of cycles in which the slice picks and shows a pick on
  // iss_. A pick reaches iss_ a cycle after it is made, so the last cycle of a
  // run of issue cycles is left out. The bounds in ns lie a quarter period
  // before rising edges of clk, where no signal changes.
  bit       stretch_on = 1'b0;
  int       run_first = -1;
  int       run_issues = 0;          // issues counted before the run began
  real      run_start_ns = 0.0;
  int       issues_seen = 0;
  int       stretch_first = -1;
  int       stretch_last = -1;
  int       stretch_picks = 0;
  real      stretch_start_ns = 0.0;
  int       stretch_misses[$];

  function automatic void note_stretch(int n, outrec_t o);
    if (hin[n % HIST].ver_miss != '0)
      stretch_misses.push_back(n);
    if (o.iss_valid !== 1'b1) begin
      run_first = -1;
      return;
    end
    if (run_first < 0) begin
      run_first = n;
      run_issues = issues_seen;
      run_start_ns = $realtime - 1.25 * period_ns;
    end
    if (n - 1 >= run_first && (stretch_first < 0 || n - 1 - run_first > stretch_last - stretch_first)) begin
      stretch_first = run_first;
      stretch_last = n - 1;
      stretch_picks = issues_seen - run_issues;
      stretch_start_ns = run_start_ns;
    end
    issues_seen++;
  endfunction

  // MONITOR
  function automatic void note_outputs(int n, outrec_t o);
    bit trust = check_en && !tb_scan_en && hin[n % HIST].rst_n === 1'b1 && hin[(n + HIST - 1) % HIST].rst_n === 1'b1;
    if (!trust)
      return;
    if (o.iss_valid === 1'b1) begin
      int id = uid_of(o.iss_payload);
      if (!u_iss_n.exists(id)) begin
        u_iss_n[id] = 0;
        u_iss1[id] = n;
      end
      u_iss_n[id]++;
      u_iss_at[id] = n;
      if (is_load(o.iss_class) && !$isunknown(o.iss_slot) && int'(o.iss_slot) < PORT_SLOTS) begin
        verdict_t v;
        v.at = n + 7;
        v.slot = int'(o.iss_slot);
        v.payload = o.iss_payload;
        v.pick = n - 1;
        v.decided = 1'b0;
        v.miss = 1'b0;
        v.id = 0;
        v.merged = 1'b0;
        ov_q.push_back(v);
        u_slot[id] = v.slot;
      end
    end
  endfunction

  always @(posedge clk) begin
    outrec_t o;
    o.bc_out_valid = bc_out_valid;
    o.bc_out_tag = bc_out_tag;
    o.bc_out_lat = bc_out_lat;
    o.bc_out_vec = bc_out_vec;
    o.done_out_valid = done_out_valid;
    o.done_out_dst_valid = done_out_dst_valid;
    o.done_out_tag = done_out_tag;
    o.iss_valid = iss_valid;
    o.iss_class = iss_class;
    o.iss_dst_valid = iss_dst_valid;
    o.iss_dst = iss_dst;
    o.iss_src0 = iss_src0;
    o.iss_src1 = iss_src1;
    o.iss_payload = iss_payload;
    o.iss_vec = iss_vec;
    o.iss_slot = iss_slot;
    o.occ_used = occ_used;
    o.occ_poison = occ_poison;
    hout[cyc % HIST] = o;
    note_outputs(cyc, o);
    if (stretch_on)
      note_stretch(cyc, o);
    if (cyc >= 1)
      model_step(cyc - 1);
    cyc = cyc + 1;
    if (cyc > max_cycles) begin
      err($sformatf("watchdog: run still going after %0d cycles", max_cycles));
      finish_run();
    end
  end

  always @(negedge clk)
    drive_cycle();

  initial forever begin
    #(half_ns);
    clk = ~clk;
  end

  // TEST STEPS
  task automatic tick(int n = 1);
    repeat (n) begin
      @(posedge clk);
      #(half_ns / 2.0);
    end
  endtask

  task automatic do_reset(int cycles);
    tb_rst_n = 1'b0;
    tick(cycles);
    tb_rst_n = 1'b1;
  endtask

  function automatic int free_entries();
    return ENTRIES - outstanding - lane_q.size();
  endfunction

  task automatic wait_free(int n, int limit = 2000);
    for (int i = 0; i < limit && free_entries() < n; i++)
      tick();
  endtask

  task automatic wait_issued(uop_t u, int limit = 500);
    for (int i = 0; i < limit && iss_first(u) < 0; i++)
      tick();
    if (iss_first(u) < 0)
      err($sformatf("uid %0d never issued", uid_of(u.payload)));
  endtask

  task automatic drain(int limit);
    auto_traffic = 1'b0;
    auto_remote = 1'b0;
    for (int i = 0; i < limit; i++) begin
      tick();
      if (outstanding == 0 && model_count() == 0 && remote_count() == 0 && ov_q.size() == 0 && fq_at.size() == 0)
        break;
    end
    tick(4);
    if (outstanding != 0 || model_count() != 0)
      err($sformatf("drain: %0d ops still in the slice after %0d cycles", outstanding, limit));
    if (remote_count() != 0)
      err($sformatf("drain: %0d ops of other slices never completed", remote_count()));
    if (occ_used !== 6'd0)
      err($sformatf("drain: occ_used %0d in an empty slice", occ_used));
  endtask

  task automatic check_all_done();
    foreach (u_disp[id]) begin
      int n = u_done_n.exists(id) ? u_done_n[id] : 0;
      if (n != 1)
        err($sformatf("uid %0d completed %0d times", id, n));
    end
  endtask

  // BASIC
  task automatic test_basic();
    uop_t a;
    uop_t p;
    uop_t q;
    uop_t c;
    uop_t w[5];
    int   start;
    int   t;

    do_reset(4);

    // one op through the slice
    a = ready_op(OP_ALU, 1);
    send(a);
    start = cyc;
    tick(8);
    expect_eq("lone op on iss_", iss_first(a), start + 3);
    expect_eq("lone op on done_out", done_at(a), start + 4);

    // every class with its reset latency
    for (int k = 0; k < 8; k++) begin
      int lat = (k == int'(OP_DIV)) ? 12 : (k == int'(OP_MUL)) ? 3 : (k == int'(OP_LOAD)) ? 4 : 1;
      send(ready_op(CLASS_W'(k), lat));
      if (k == 5)
        tick();
    end
    tick(30);

    // a local chain and a source from another slice
    t = int'(alloc_tag());
    p = ready_op(OP_MUL, 3);
    q = dep_op(OP_ALU, 1, p.dst);
    c = dep2_op(OP_SHIFT, 2, q.dst, TAG_W'(t));
    send(p);
    send(q);
    send(c);
    start = cyc + 4;
    void'(remote_new(TAG_W'(t), 1, '0, 2, start, -1, 1'b0));
    tick(30);
    expect_eq("multiply to dependent", iss_first(q) - iss_first(p), 3);
    expect_eq("dependent of a remote op and a local op", iss_first(c), max2(iss_first(q) + 1, start + 3));

    // occupancy while ops wait, and the entries returned
    t = int'(alloc_tag());
    for (int k = 0; k < 5; k++) begin
      w[k] = dep_op(OP_ALU, 1, TAG_W'(t));
      send(w[k]);
    end
    tick(4);
    expect_eq("occ_used with five waiting ops", int'(occ_used), 5);
    void'(remote_new(TAG_W'(t), 1, '0, 5, cyc, -1, 1'b0));
    tick(20);
    for (int k = 1; k < 5; k++)
      expect_eq("waiting ops issue in age order", iss_first(w[k]) - iss_first(w[k - 1]), 1);
    expect_eq("occ_used once they leave", int'(occ_used), 0);
    expect_eq("entries the top still counts", outstanding, 0);

    // a stream of independent ops, one pick a cycle
    for (int k = 0; k < 60; k++) begin
      for (int i = 0; i < 2; i++)
        if (free_entries() > 0)
          send(ready_op(OP_ALU, 1));
      tick();
    end
    drain(300);
  endtask

  // LOCAL DEPENDENT GAP
  task automatic test_local_gap();
    uop_t a;
    uop_t b;
    uop_t chain[6];
    int   gap;
    int   worst = 0;

    do_reset(4);

    // consumer in the same group
    a = ready_op(OP_ALU, 1);
    b = dep_op(OP_ALU, 1, a.dst);
    send(a);
    send(b);
    tick(10);
    gap = iss_first(b) - iss_first(a);
    expect_eq("gap, consumer in the same group", gap, 1);
    worst = max2(worst, gap);

    // consumer written in the cycle of its producer's pick
    a = ready_op(OP_ALU, 1);
    send(a);
    tick();
    b = dep_op(OP_ALU, 1, a.dst);
    send(b);
    tick(10);
    gap = iss_first(b) - iss_first(a);
    expect_eq("gap, consumer one group later", gap, 1);
    worst = max2(worst, gap);

    // a chain of six in one group
    chain[0] = ready_op(OP_ALU, 1);
    for (int k = 1; k < 6; k++)
      chain[k] = dep_op(CLASS_W'(k % 4), 1, chain[k - 1].dst);
    for (int k = 0; k < 6; k++)
      send(chain[k]);
    tick(14);
    for (int k = 1; k < 6; k++) begin
      gap = iss_first(chain[k]) - iss_first(chain[k - 1]);
      expect_eq("gap in a chain", gap, 1);
      worst = max2(worst, gap);
    end

    // a chain sent one op a cycle, each written as its producer is picked
    chain[0] = ready_op(OP_ALU, 1);
    send(chain[0]);
    for (int k = 1; k < 6; k++) begin
      tick();
      chain[k] = dep_op(OP_ALU, 1, chain[k - 1].dst);
      send(chain[k]);
    end
    tick(12);
    for (int k = 1; k < 6; k++) begin
      gap = iss_first(chain[k]) - iss_first(chain[k - 1]);
      expect_eq("gap in a chain sent a cycle apart", gap, 1);
      worst = max2(worst, gap);
    end

    // latencies 0 and 2 to 12
    for (int lat = 0; lat <= 12; lat++) begin
      if (lat == 1)
        continue;
      a = ready_op(lat >= 5 ? OP_DIV : OP_MUL, lat);
      b = dep_op(OP_ALU, 1, a.dst);
      send(a);
      send(b);
      tick(lat + 8);
      expect_eq($sformatf("gap after latency %0d", lat), iss_first(b) - iss_first(a), lat_min1(lat));
      a = ready_op(OP_MUL, lat);
      send(a);
      tick();
      b = dep_op(OP_ALU, 1, a.dst);
      send(b);
      tick(lat + 8);
      expect_eq($sformatf("gap after latency %0d, consumer one group later", lat),
                iss_first(b) - iss_first(a), lat_min1(lat));
    end

    // a consumer in the input register as its producer is picked misses the pick
    a = ready_op(OP_ALU, 1);
    send(a);
    tick(2);
    b = dep_op(OP_ALU, 1, a.dst);
    send(b);
    tick(12);
    expect_eq("consumer driven in its producer's pick cycle", u_disp[uid_of(b.payload)], iss_first(a) - 1);
    expect_eq("consumer that missed the pick, woken by the own completion", iss_first(b) - done_at(a), 4);

    // a consumer written after the pick is woken by the completion
    a = ready_op(OP_ALU, 1);
    send(a);
    tick(3);
    b = dep_op(OP_ALU, 1, a.dst);
    send(b);
    tick(12);
    expect_eq("consumer woken by the own completion", iss_first(b) - done_at(a), 4);

    // a consumer written as the relayed completion is compared
    a = ready_op(OP_ALU, 1);
    send(a);
    tick(5);
    b = dep_op(OP_ALU, 1, a.dst);
    send(b);
    tick(12);
    expect_eq("consumer driven with the relayed completion", u_disp[uid_of(b.payload)], done_at(a) + 1);
    expect_eq("consumer written as the completion is compared", iss_first(b) - done_at(a), 4);

    $display("FIGURE local_dependent_gap_cycles %0d", worst);
    drain(200);
  endtask

  // LOCAL PRODUCERS IN AN IDLE SLICE
  // Consumers of a producer that waits on another slice must stay asleep
  // through many cycles without a pick, wherever the producer sits.
  task automatic idle_producer(int fillers);
    logic [TAG_W-1:0] hold_tag = alloc_tag();
    logic [TAG_W-1:0] wait_tag = alloc_tag();
    int   hold = remote_new(hold_tag, 1, '0, 0, -1, -2, 1'b0);
    int   wait_op = remote_new(wait_tag, 1, '0, 1, -1, -2, 1'b0);
    int   picks;
    int   start;
    uop_t p;
    uop_t c[$];
    uop_t all[$];

    for (int k = 0; k < fillers; k++)
      all.push_back(dep_op(CLASS_W'(k % 4), 1, hold_tag));
    p = dep_op(OP_MUL, 3, wait_tag);
    all.push_back(p);
    for (int k = 0; k < ENTRIES - fillers - 1; k++) begin
      uop_t x;
      case (k % 3)
        0: x = dep_op(OP_ALU, 1, p.dst);
        1: x = make_op(OP_ALU, 1, '0, 1'b1, p.dst, 1'b0);
        default: x = dep2_op(OP_ALU, 1, p.dst, p.dst);
      endcase
      c.push_back(x);
      all.push_back(x);
    end
    foreach (all[k]) begin
      send(all[k]);
      if (lane_q.size() == LANES)
        tick();
    end
    tick(2);
    picks = picks_seen;
    tick(30);
    expect_eq("picks in a slice where every entry waits", picks_seen - picks, 0);

    start = cyc;
    r_bc_at[wait_op] = start;
    r_done_at[wait_op] = -1;
    tick(ENTRIES + 12);
    expect_eq("producer after its remote source", iss_first(p), start + 3);
    foreach (c[k])
      expect_eq("consumers of the producer in age order", iss_first(c[k]), start + 6 + k);
    r_bc_at[hold] = cyc;
    r_done_at[hold] = -1;
    drain(300);
  endtask

  // TAG REUSE AFTER A COMPLETION
  // A reader of a completed tag is sent ready and must not take the wake of
  // the tag's next producer, in a later lane of its group or a later group.
  task automatic reused_tag(bit same_group);
    logic [TAG_W-1:0] old_tag = alloc_tag();
    logic [TAG_W-1:0] hold_tag = alloc_tag();
    int   hold = remote_new(hold_tag, 1, '0, 3, -1, -2, 1'b0);
    int   start;
    uop_t c;
    uop_t y;

    // the tag's last producer completes in another slice
    void'(remote_new(old_tag, 1, '0, 2, cyc, cyc + 2, 1'b0));
    while (tag_busy[old_tag] || tag_free_at[old_tag] > cyc)
      tick();

    // reader, two ready ops and the new producer, in lanes 0 to 3
    c = make_op(OP_ALU, 1, old_tag, 1'b1, hold_tag, 1'b0);
    y = renamed(ready_op(OP_DIV, 12), old_tag);
    send_at(0, c);
    send_at(1, ready_op(OP_ALU, 1));
    send_at(2, ready_op(OP_ALU, 1));
    if (!same_group)
      tick();
    send_at(3, y);
    tick(8);
    start = cyc;
    r_bc_at[hold] = start;
    r_done_at[hold] = -1;
    tick(20);
    expect_eq($sformatf("reader of a reused tag, producer in %s", same_group ? "its group" : "the next group"),
              iss_first(c), start + 3);
    drain(100);
  endtask

  // WRITE-CYCLE COMPARES LANE BY LANE
  // One lane of a full group matches a remote pick, a completion or the own
  // pick compared in its write cycle, and the other five wait on a held
  // producer. Held entries written before the group vary where it is placed.
  task automatic write_compare(int fillers);
    logic [TAG_W-1:0] fill_tag = alloc_tag();
    int   fill_op = remote_new(fill_tag, 1, '0, 0, -1, -2, 1'b0);

    for (int k = 0; k < fillers; k++) begin
      send(dep_op(OP_ALU, 1, fill_tag));
      if (lane_q.size() == LANES)
        tick();
    end
    tick(4);
    for (int kind = 0; kind < 3; kind++)
      for (int lane = 0; lane < LANES; lane++)
        for (int case_index = 0; case_index < ((kind == 2) ? 2 : REMOTES); case_index++) begin
          logic [TAG_W-1:0] wait_tag = alloc_tag();
          logic [TAG_W-1:0] match_tag = alloc_tag();
          int   remote = case_index;
          int   source = (kind == 2) ? case_index : (lane + remote + fillers) % 2;
          int   waiter = remote_new(wait_tag, 1, '0, (remote + 1) % REMOTES, -1, -2, 1'b0);
          int   producer = -1;
          int   start;
          uop_t x;
          uop_t match;
          string what;

          // producer on bc_in with the group, completing with it, or picked in its write cycle
          case (kind)
            0: what = $sformatf("broadcast on bc_in lane %0d", remote);
            1: what = $sformatf("completion on done_in lane %0d", done_lane(remote));
            default: what = "own pick";
          endcase
          if (kind == 1) begin
            producer = remote_new(match_tag, 1, '0, remote, cyc, -2, 1'b0);
            tick(3);
          end else if (kind == 2) begin
            send(renamed(ready_op(OP_ALU, 1), match_tag));
            tick();
          end
          start = cyc;
          if (kind == 0)
            void'(remote_new(match_tag, 1, '0, remote, start, -1, 1'b0));
          if (kind == 1) begin
            r_done_at[producer] = start;
            r_done_min[producer] = 0;
          end

          for (int i = 0; i < LANES; i++) begin
            if (i != lane)
              x = dep_op(OP_ALU, 1, wait_tag);
            else if (source % 2 == 0)
              x = make_op(OP_ALU, 1, match_tag, 1'b0, '0, 1'b1);
            else
              x = make_op(OP_ALU, 1, '0, 1'b1, match_tag, 1'b0);
            if (i == lane)
              match = x;
            send_at(i, x);
          end
          tick(6);
          expect_eq($sformatf("lane %0d, source %0d, woken by the %s in its write cycle", lane, source % 2, what),
                    iss_first(match), start + 3);

          r_bc_at[waiter] = cyc;
          r_done_at[waiter] = -1;
          for (int i = 0; i < 60 && outstanding > fillers; i++)
            tick();
        end

    // every lane woken in its write cycle by its own broadcast, with its own countdown
    for (int first = 0; first < REMOTES; first++)
      for (int source = 0; source < 2; source++) begin
        uop_t group[LANES];
        int   start = cyc;
        for (int i = 0; i < LANES; i++) begin
          logic [TAG_W-1:0] t = alloc_tag();
          int lat = 4 + (3 * i + first) % 8;
          void'(remote_new(t, lat, '0, (first + i) % REMOTES, start, -1, 1'b0));
          group[i] = ((source + i) % 2 == 0) ? make_op(OP_ALU, 1, t, 1'b0, '0, 1'b1) :
                                               make_op(OP_ALU, 1, '0, 1'b1, t, 1'b0);
          send_at(i, group[i]);
        end
        tick();
        for (int i = 0; i < 40 && outstanding > fillers; i++)
          tick();
        foreach (group[i])
          if (iss_first(group[i]) < start + 3)
            err($sformatf("lane %0d woken by its broadcast in %0d issued in %0d", i, start, iss_first(group[i])));
      end
    r_bc_at[fill_op] = cyc;
    r_done_at[fill_op] = -1;
    drain(300);
  endtask

  // ALLOCATION AND AGE
  task automatic test_alloc();
    uop_t u[6];
    uop_t g1[6];
    uop_t g2[6];
    uop_t fill[$];
    uop_t late[$];
    int   tags[8];
    int   rids[8];
    int   order[8];
    int   t;
    int   start;

    do_reset(4);

    // six ready lanes in one cycle issue in lane order
    for (int k = 0; k < 6; k++) begin
      u[k] = ready_op(OP_ALU, 1);
      send_at(k, u[k]);
    end
    start = cyc;
    tick(12);
    for (int k = 0; k < 6; k++)
      expect_eq($sformatf("lane %0d of a full group", k), iss_first(u[k]), start + 3 + k);

    // holes in the lanes
    u[0] = ready_op(OP_ALU, 1);
    u[1] = ready_op(OP_ALU, 1);
    u[2] = ready_op(OP_ALU, 1);
    send_at(5, u[0]);
    send_at(1, u[1]);
    send_at(3, u[2]);
    start = cyc;
    tick(8);
    expect_eq("lane 1 first", iss_first(u[1]), start + 3);
    expect_eq("lane 3 second", iss_first(u[2]), start + 4);
    expect_eq("lane 5 third", iss_first(u[0]), start + 5);

    // two groups woken at once keep their age across cycles
    t = int'(alloc_tag());
    for (int k = 0; k < 6; k++) begin
      g1[k] = dep_op(OP_ALU, 1, TAG_W'(t));
      send_at(5 - k, g1[k]);
    end
    tick();
    for (int k = 0; k < 6; k++) begin
      g2[k] = dep_op(OP_ALU, 1, TAG_W'(t));
      send_at(k, g2[k]);
    end
    tick(2);
    start = cyc;
    void'(remote_new(TAG_W'(t), 1, '0, 3, start, -1, 1'b0));
    tick(20);
    for (int k = 0; k < 6; k++) begin
      expect_eq("older group first, by lane", iss_first(g1[k]), start + 3 + (5 - k));
      expect_eq("younger group after", iss_first(g2[k]), start + 9 + k);
    end
    drain(200);

    // producers that wait while nothing is picked, and reused tags
    for (int fillers = 0; fillers < ENTRIES - 1; fillers += 5)
      idle_producer(fillers);
    reused_tag(1'b1);
    reused_tag(1'b0);
    for (int fillers = 0; fillers <= ENTRIES - LANES - 1; fillers++)
      write_compare(fillers);

    // a full slice, emptied in a scattered order and filled again
    for (int k = 0; k < 8; k++) begin
      tags[k] = int'(alloc_tag());
      rids[k] = remote_new(TAG_W'(tags[k]), 1, '0, k % REMOTES, -1, -2, 1'b0);
    end
    for (int k = 0; k < ENTRIES; k++) begin
      uop_t x = dep_op(CLASS_W'(k % 4), 1, TAG_W'(tags[urange(0, 7)]));
      fill.push_back(x);
      send(x);
      if (k % 6 == 5)
        tick();
    end
    tick(4);
    expect_eq("occ_used of a full slice", int'(occ_used), ENTRIES);
    expect_eq("free entries seen by the top", free_entries(), 0);
    for (int k = 0; k < 8; k++)
      order[k] = k;
    for (int k = 7; k > 0; k--) begin
      int j = urange(0, k);
      int x = order[k];
      order[k] = order[j];
      order[j] = x;
    end
    t = int'(alloc_tag());
    for (int k = 0; k < 8; k++) begin
      r_bc_at[rids[order[k]]] = cyc;
      r_done_at[rids[order[k]]] = -1;
      for (int i = 0; i < 3; i++) begin
        tick();
        while (free_entries() > 0 && lane_q.size() < LANES) begin
          uop_t x = dep_op(OP_ALU, 1, TAG_W'(t));
          late.push_back(x);
          send(x);
        end
      end
    end
    tick(10);
    void'(remote_new(TAG_W'(t), 1, '0, 6, cyc, -1, 1'b0));
    tick(2);
    // the refilled slice wakes at once and drains oldest first
    drain(400);
    for (int k = 1; k < late.size(); k++)
      if (iss_first(late[k]) <= iss_first(late[k - 1]))
        err($sformatf("refilled entries issued out of age order at uid %0d", uid_of(late[k].payload)));
  endtask

  // PRODUCER ENTRY WRITTEN AGAIN
  // Consumers written after their producer's pick wait for its completion.
  // In the completion cycle the top sends a ready op, which is picked a cycle
  // before the completion is compared, so the consumers must let that pick
  // pass. The slice then holds the producer, the consumers and one spare
  // entry, so the new op is written either into the producer's freed entry or
  // into the spare, and the interface leaves that choice to the slice. The
  // spare is made in two ways to reach the producer's entry under more than
  // one allocation order. Without hold_next it is the entry that the
  // consumers leave free, the one that the slice's own order takes last. With
  // hold_next it is the entry of an op sent just after the producer, which
  // the consumers never see free and which is freed a few cycles before the
  // producer's. The ops sent ahead of the producer vary its place in the
  // slice's order. Every op is found by its payload.
  task automatic reused_entry(int ahead, bit hold_next, int source);
    uop_t  p;
    uop_t  y;
    uop_t  n;
    uop_t  c[$];
    int    first;
    string what = $sformatf("producer behind %0d ops, %s, source %0d", ahead,
                            hold_next ? "an op held after it" : "nothing after it", source);

    for (int k = 0; k < ahead; k++) begin
      send(ready_op(OP_MUL, 3));
      if (lane_q.size() == LANES)
        tick();
    end
    p = ready_op(OP_DIV, 15);
    send(p);
    if (hold_next) begin
      if (lane_q.size() == LANES)
        tick();
      y = ready_op(OP_MUL, 10);
      send(y);
    end
    wait_issued(p);
    first = iss_first(p);

    // consumers in every other entry but one
    while (c.size() < ENTRIES - 2) begin
      int room = free_entries() - (hold_next ? 0 : 1);
      for (int k = 0; k < LANES && k < room && c.size() < ENTRIES - 2; k++) begin
        uop_t x = (source == 0) ? make_op(OP_ALU, 1, p.dst, 1'b0, '0, 1'b1) :
                                  make_op(OP_ALU, 1, '0, 1'b1, p.dst, 1'b0);
        c.push_back(x);
        send(x);
      end
      tick();
    end
    if (hold_next && done_count(y) != 0)
      err($sformatf("%s: bench sent the last consumer after the held op completed", what));

    // new occupant, sent in the producer's completion cycle
    while (cyc < first + 14)
      tick();
    expect_eq($sformatf("%s: free entries as the new occupant is sent", what), free_entries(), 1);
    n = ready_op(OP_ALU, 1);
    send(n);
    tick(ENTRIES + 12);
    expect_eq($sformatf("%s: producer's completion", what), done_at(p), first + 15);
    expect_eq($sformatf("%s: new occupant", what), iss_first(n), first + 17);
    expect_eq($sformatf("%s: oldest consumer after the completion", what), iss_first(c[0]), done_at(p) + 4);
    foreach (c[k])
      if (iss_first(c[k]) < done_at(p) + 4 || iss_count(c[k]) != 1)
        err($sformatf("%s: consumer uid %0d issued %0d times, first in %0d, completion in %0d", what,
                      uid_of(c[k].payload), iss_count(c[k]), iss_first(c[k]), done_at(p)));
    drain(200);
  endtask

  task automatic test_reused_entry();
    tb_port = 1'b0;
    do_reset(4);
    for (int ahead = 0; ahead < ENTRIES - 1; ahead++)
      for (int hold_next = 0; hold_next < ((ahead < ENTRIES - 2) ? 2 : 1); hold_next++)
        for (int source = 0; source < 2; source++)
          reused_entry(ahead, bit'(hold_next), source);
  endtask

  // WAKEUP FROM OTHER SLICES
  task automatic test_remote();
    uop_t c;
    uop_t cs[7];
    int   t;
    int   ts[7];
    int   rs[7];
    int   r;
    int   start;
    int   finish;

    do_reset(4);

    // countdown max(L-4, 0) after the input register
    for (int lat = 0; lat <= 12; lat++) begin
      t = int'(alloc_tag());
      c = dep_op(OP_ALU, 1, TAG_W'(t));
      send(c);
      tick(2);
      start = cyc + 1;
      void'(remote_new(TAG_W'(t), lat, '0, lat % REMOTES, start, -1, 1'b0));
      tick(20);
      expect_eq($sformatf("remote wake after latency %0d", lat), iss_first(c), start + 3 + max2(lat - 4, 0));
    end

    // a lane driven with its producer's broadcast is written as it is compared
    t = int'(alloc_tag());
    start = cyc + 1;
    void'(remote_new(TAG_W'(t), 6, '0, 4, start, -1, 1'b0));
    tick();
    c = dep_op(OP_ALU, 1, TAG_W'(t));
    send(c);
    tick(14);
    expect_eq("lane driven with the broadcast", u_disp[uid_of(c.payload)], start);
    expect_eq("lane written as the broadcast is compared", iss_first(c), start + 5);

    // a lane in the input register as the broadcast is compared waits for the completion
    t = int'(alloc_tag());
    start = cyc + 1;
    r = remote_new(TAG_W'(t), 1, '0, 1, start, -2, 1'b0);
    tick(2);
    c = dep_op(OP_ALU, 1, TAG_W'(t));
    send(c);
    tick(8);
    expect_eq("lane driven a cycle after the broadcast", u_disp[uid_of(c.payload)], start + 1);
    expect_eq("consumer that missed the broadcast has not issued", iss_count(c), 0);
    finish = cyc + 1;
    r_done_at[r] = finish;
    tick(10);
    expect_eq("consumer woken by done_in", iss_first(c), finish + 3);

    // a lane written after the compare waits for the completion
    t = int'(alloc_tag());
    r = remote_new(TAG_W'(t), 1, '0, 1, cyc, -2, 1'b0);
    tick(3);
    c = dep_op(OP_ALU, 1, TAG_W'(t));
    send(c);
    tick(6);
    expect_eq("consumer written after the broadcast has not issued", iss_count(c), 0);
    finish = cyc + 1;
    r_done_at[r] = finish;
    tick(10);
    expect_eq("consumer woken by done_in", iss_first(c), finish + 3);

    // a lane driven with the completion is written as it is compared
    t = int'(alloc_tag());
    r = remote_new(TAG_W'(t), 1, '0, 2, cyc, -2, 1'b0);
    tick(4);
    finish = cyc + 1;
    r_done_at[r] = finish;
    tick();
    c = dep_op(OP_ALU, 1, TAG_W'(t));
    send(c);
    tick(8);
    expect_eq("lane driven with the completion", u_disp[uid_of(c.payload)], finish);
    expect_eq("lane written as the completion is compared", iss_first(c), finish + 3);

    // a lane driven a cycle after the completion is sent ready by the top
    t = int'(alloc_tag());
    r = remote_new(TAG_W'(t), 1, '0, 3, cyc, -2, 1'b0);
    tick(4);
    finish = cyc + 1;
    r_done_at[r] = finish;
    tick(2);
    c = make_op(OP_ALU, 1, TAG_W'(t), 1'b1, '0, 1'b1);
    send(c);
    tick(8);
    expect_eq("ready lane after the completion", iss_first(c), finish + 4);

    // seven broadcasts in one cycle
    for (int k = 0; k < 7; k++) begin
      ts[k] = int'(alloc_tag());
      cs[k] = dep_op(OP_ALU, 1, TAG_W'(ts[k]));
      send(cs[k]);
      if (k == 5)
        tick();
    end
    tick(3);
    start = cyc + 1;
    for (int k = 0; k < 7; k++)
      void'(remote_new(TAG_W'(ts[k]), 1, '0, k, start, -1, 1'b0));
    tick(16);
    for (int k = 0; k < 7; k++)
      expect_eq("seven broadcasts at once", iss_first(cs[k]), start + 3 + k);

    // seven completions in one cycle
    for (int k = 0; k < 7; k++) begin
      ts[k] = int'(alloc_tag());
      rs[k] = remote_new(TAG_W'(ts[k]), 1, '0, k, cyc, -2, 1'b0);
    end
    tick(3);
    for (int k = 0; k < 7; k++) begin
      cs[k] = dep_op(OP_ALU, 1, TAG_W'(ts[k]));
      send(cs[k]);
      if (k == 5)
        tick();
    end
    tick(3);
    finish = cyc + 1;
    for (int k = 0; k < 7; k++)
      r_done_at[rs[k]] = finish;
    tick(14);
    for (int k = 0; k < 7; k++)
      expect_eq("seven completions at once", iss_first(cs[k]), finish + 3 + k);

    // two remote sources, the later one decides
    ts[0] = int'(alloc_tag());
    ts[1] = int'(alloc_tag());
    c = dep2_op(OP_ALU, 1, TAG_W'(ts[0]), TAG_W'(ts[1]));
    send(c);
    tick(2);
    start = cyc + 1;
    void'(remote_new(TAG_W'(ts[0]), 1, '0, 0, start, -1, 1'b0));
    void'(remote_new(TAG_W'(ts[1]), 7, '0, 5, start + 2, -1, 1'b0));
    tick(20);
    expect_eq("two remote sources", iss_first(c), start + 2 + 3 + 3);

    // a load of the other port, with its slot in the vector
    t = int'(alloc_tag());
    c = dep_op(OP_ALU, 1, TAG_W'(t));
    send(c);
    tick(2);
    start = cyc + 1;
    r = remote_new(TAG_W'(t), 4, '0, remote_load_lane, start, -1, 1'b1);
    r_pol[r] = POLICY_HIT;
    tick(20);
    expect_eq("consumer of a remote load", iss_first(c), start + 3);

    // the other port's slots in remote wakes
    slot_sweep();

    // background traffic from every other slice
    plain_rate = 150;
    auto_remote = 1'b1;
    auto_traffic = 1'b1;
    tick(600);
    drain(800);
  endtask

  // WAKEUP OF HELD ENTRIES
  // The slice is filled with consumers, so that one sits in every entry
  // whatever order the slice writes its entries in. Each waits through one
  // source on its own op of another slice. The ops come on one bc_in lane,
  // each as soon as the consumer before has been picked, so a consumer that
  // requests early or late is the only one that requests then, and shows on
  // iss_. Consumers are found by their payload.
  task automatic test_held_wake();
    do_reset(4);
    for (int lane = 0; lane < REMOTES; lane++)
      for (int source = 0; source < 2; source++)
        for (int long_wait = 0; long_wait < 2; long_wait++) begin
          int   lat = long_wait ? 5 + (lane + 7 * source) % 11 : (lane + source) % 5;
          int   gap = max2(lat - 4, 0) + 2;
          int   ops[ENTRIES];
          uop_t c[ENTRIES];
          int   start;

          for (int e = 0; e < ENTRIES; e++) begin
            logic [TAG_W-1:0] t = alloc_tag();
            ops[e] = remote_new(t, lat, '0, lane, -1, -1, 1'b0);
            c[e] = (source == 0) ? make_op(OP_ALU, 1, t, 1'b0, '0, 1'b1) :
                                   make_op(OP_ALU, 1, '0, 1'b1, t, 1'b0);
            send(c[e]);
            if (lane_q.size() == LANES)
              tick();
          end
          tick(3);
          expect_eq("occ_used of the slice before the wakes", int'(occ_used), ENTRIES);
          start = cyc + 1;
          for (int e = 0; e < ENTRIES; e++)
            r_bc_at[ops[e]] = start + gap * e;
          tick(gap * ENTRIES + 4);
          for (int e = 0; e < ENTRIES; e++)
            expect_eq($sformatf("consumer uid %0d, woken %0d of %0d in a full slice, source %0d, bc_in lane %0d, latency %0d",
                                uid_of(c[e].payload), e + 1, ENTRIES, source, lane, lat),
                      iss_first(c[e]), start + gap * e + 1 + gap);
          drain(200);
        end
  endtask

  // LOADS, VERDICTS AND REPLAY
  task automatic test_replay();
    uop_t ld;
    uop_t dp;
    uop_t ld2;
    uop_t loads[10];
    int   first;
    int   release_at;
    int   offsets[4] = '{-2, -1, 100, 0};

    for (int port = 0; port < 2; port++) begin
      tb_port = bit'(port);
      remote_load_lane = 6 - port;
      do_reset(3);

      // hit
      ld = ready_op(OP_LOAD, 4);
      dp = dep_op(OP_ALU, 1, ld.dst);
      send(ld);
      send(dp);
      tick(25);
      first = iss_first(ld);
      expect_eq("dependent of a load", iss_first(dp), first + 4);
      expect_eq("load completes after its hit", done_at(ld), first + 9);
      expect_eq("speculative dependent completes after the hit", done_at(dp), first + 10);

      // a dependent in the input register as its load is picked waits for the completion
      ld = ready_op(OP_LOAD, 4);
      send(ld);
      tick(2);
      dp = dep_op(OP_ALU, 1, ld.dst);
      send(dp);
      tick(25);
      expect_eq("dependent driven in its load's pick cycle", u_disp[uid_of(dp.payload)], iss_first(ld) - 1);
      expect_eq("dependent that missed the load's pick, after the completion", iss_first(dp) - done_at(ld), 4);

      // or for the pick after a miss
      ld = ready_op(OP_LOAD, 4);
      u_fill_pol[uid_of(ld.payload)] = 2;
      send(ld);
      tick(2);
      dp = dep_op(OP_ALU, 1, ld.dst);
      send(dp);
      tick(40);
      expect_eq("dependent driven in its missed load's pick cycle", u_disp[uid_of(dp.payload)], iss_first(ld) - 1);
      expect_eq("dependent that missed the first pick, issued once", iss_count(dp), 1);
      expect_eq("dependent woken by the replayed pick", iss_first(dp) - iss_last(ld), 9);

      // miss, filled five cycles after the verdict
      ld = ready_op(OP_LOAD, 4);
      dp = dep_op(OP_ALU, 1, ld.dst);
      u_fill_pol[uid_of(ld.payload)] = 5;
      send(ld);
      send(dp);
      tick(50);
      first = iss_first(ld);
      expect_eq("missed load issued twice", iss_count(ld), 2);
      expect_eq("replay after the fill", iss_last(ld), first + 14);
      expect_eq("cancelled dependent issued twice", iss_count(dp), 2);
      expect_eq("dependent of a replayed load", iss_last(dp) - iss_last(ld), 9);

      // a load with ready sources misses and completes once
      ld = ready_op(OP_LOAD, 4);
      u_fill_pol[uid_of(ld.payload)] = 3;
      send(ld);
      tick(40);
      expect_eq("lone missed load issued twice", iss_count(ld), 2);
      expect_eq("lone missed load completed once", done_count(ld), 1);
      expect_eq("lone missed load completes after its second hit", done_at(ld), iss_last(ld) + 9);

      // fills before the verdict and at its edge
      foreach (offsets[i]) begin
        ld = ready_op(OP_LOAD, 4);
        u_fill_pol[uid_of(ld.payload)] = offsets[i];
        send(ld);
        tick(30);
        first = iss_first(ld);
        expect_eq($sformatf("replay with the fill at offset %0d", offsets[i]), iss_last(ld), first + 9);
      end

      // replayed latency max(L, 9)
      ld = ready_op(OP_LOAD, 12);
      dp = dep_op(OP_ALU, 1, ld.dst);
      u_fill_pol[uid_of(ld.payload)] = 2;
      send(ld);
      send(dp);
      tick(70);
      expect_eq("dependent of a replayed load of latency 12", iss_last(dp) - iss_last(ld), 12);
      ld = ready_op(OP_LOAD, 2);
      dp = dep_op(OP_ALU, 1, ld.dst);
      u_fill_pol[uid_of(ld.payload)] = 2;
      send(ld);
      send(dp);
      tick(50);
      expect_eq("dependent of a replayed load of latency 2", iss_last(dp) - iss_last(ld), 9);

      // a fill that names no missed load
      ld = ready_op(OP_LOAD, 4);
      u_fill_pol[uid_of(ld.payload)] = 20;
      send(ld);
      wait_issued(ld);
      tick(10);
      for (int id = 0; id < IDS; id++)
        if (!id_busy[id] && fill_now_q.size() == 0)
          fill_now_q.push_back(id);
      tick(6);
      expect_eq("missed load ignores another fill", iss_count(ld), 1);
      tick(30);
      expect_eq("missed load replayed on its own fill", iss_count(ld), 2);

      // nine loads in flight, the tenth waits for a slot
      hold_verdicts = 1'b1;
      for (int k = 0; k < 10; k++) begin
        loads[k] = ready_op(OP_LOAD, 4);
        send(loads[k]);
        if (k == 5)
          tick();
      end
      tick(20);
      for (int k = 0; k < 9; k++)
        expect_eq("load with a free slot", iss_count(loads[k]), 1);
      expect_eq("tenth load without a slot", iss_count(loads[9]), 0);
      release_at = cyc;
      hold_verdicts = 1'b0;
      tick(10);
      expect_eq("tenth load after the verdicts", iss_first(loads[9]), release_at + 4);

      // a load cancelled by another miss is not marked missed by its own
      for (int v = 0; v < 2; v++) begin
        ld = ready_op(OP_LOAD, 4);
        ld2 = dep_op(OP_LOAD, 4, ld.dst);
        u_fill_pol[uid_of(ld.payload)] = 6;
        u_fill_pol[uid_of(ld2.payload)] = (v == 0) ? 100 : 30;
        send(ld);
        send(ld2);
        tick(60);
        expect_eq("cancelled load issued twice", iss_count(ld2), 2);
        expect_eq("cancelled load waits only for its source", iss_last(ld2) - iss_last(ld), 9);
      end

      drain(300);
    end
  endtask

  // REMOTE VECTORS SLOT BY SLOT
  // A dependent of the other port's load is on bc_in two cycles before the
  // load's verdict, one cycle before and in the verdict cycle. Six consumers
  // take it through either source or both, behind a varying number of held
  // entries.
  task automatic slot_sweep();
    int other = 1 - int'(tb_port);
    for (int fillers = 0; fillers <= ENTRIES - LANES; fillers += LANES) begin
      logic [TAG_W-1:0] fill_tag = alloc_tag();
      int   fill_op = remote_new(fill_tag, 1, '0, (remote_load_lane + 1) % REMOTES, -1, -2, 1'b0);

      for (int k = 0; k < fillers; k++) begin
        send(dep_op(OP_ALU, 1, fill_tag));
        if (lane_q.size() == LANES)
          tick();
      end
      tick();
      for (int k = 0; k < PORT_SLOTS; k++)
        for (int offset = 4; offset <= 6; offset++)
          for (int variant = 0; variant < ((offset == 4) ? 2 * (REMOTES - 1) : 2); variant++) begin
            bit   miss = variant % 2;
            int   dep_lane = (remote_load_lane + 1 + (variant / 2 + k + fillers) % (REMOTES - 1)) % REMOTES;
            uop_t c[LANES];
            vec_t v = '0;
            logic [TAG_W-1:0] load_tag = alloc_tag();
            logic [TAG_W-1:0] dep_tag = alloc_tag();
            int load;
            int start;

            for (int i = 0; i < LANES; i++) begin
              case ((i + k) % 3)
                0: c[i] = dep2_op(OP_ALU, 1, dep_tag, dep_tag);
                1: c[i] = dep_op(OP_ALU, 1, dep_tag);
                default: c[i] = make_op(OP_ALU, 1, '0, 1'b1, dep_tag, 1'b0);
              endcase
              send(c[i]);
            end
            tick(3);
            start = cyc + 1;
            load = remote_new(load_tag, 4, '0, remote_load_lane, start, -1, 1'b1);
            r_slot[load] = k;
            r_pol[load] = miss ? 3 : POLICY_HIT;
            v[9 * other + k] = 1'b1;
            void'(remote_new(dep_tag, 1, v, dep_lane, start + offset, -1, 1'b0));
            for (int i = 0; i < 80 && done_count(c[LANES - 1]) == 0; i++)
              tick();

            // only the oldest consumer is picked in the verdict cycle, and only it is issued twice
            foreach (c[i])
              expect_eq($sformatf("consumer %0d of slot %0d, broadcast %0d cycles after the load, %s", i,
                                  9 * other + k, offset, miss ? "miss" : "hit"),
                        iss_count(c[i]), (miss && offset == 4 && i == 0) ? 2 : 1);
          end
      r_bc_at[fill_op] = cyc;
      r_done_at[fill_op] = -1;
      drain(200);
    end
  endtask

  // VERDICTS IN FLIGHT
  task automatic test_inflight();
    uop_t ld;
    uop_t chain[5];
    uop_t cons[3];
    uop_t late[4];
    uop_t tail[2];
    uop_t z;
    bit   miss;
    int   hold_tag;
    int   hold;
    int   tags[3];
    int   first;
    int   b;
    int   ty;
    int   ry;
    vec_t v;

    tb_port = 1'b1;
    remote_load_lane = 2;
    do_reset(3);

    // the second pair of variants links through the other source, behind held entries
    for (int variant = 0; variant < 4; variant++) begin
      miss = (variant % 2) == 0;
      hold_tag = int'(alloc_tag());
      hold = remote_new(TAG_W'(hold_tag), 1, '0, 6, -1, -2, 1'b0);
      if (variant >= 2) begin
        for (int k = 0; k < 3; k++)
          send(dep_op(OP_ALU, 1, TAG_W'(hold_tag)));
        tick();
      end
      for (int k = 0; k < 3; k++)
        tags[k] = int'(alloc_tag());
      ld = ready_op(OP_LOAD, 4);
      u_fill_pol[uid_of(ld.payload)] = miss ? 6 : POLICY_HIT;
      chain[0] = (variant < 2) ? dep_op(OP_ALU, 1, ld.dst) : make_op(OP_ALU, 1, '0, 1'b1, ld.dst, 1'b0);
      for (int k = 1; k < 5; k++)
        chain[k] = (variant < 2) ? dep_op(OP_ALU, 1, chain[k - 1].dst) :
                                   make_op(OP_ALU, 1, '0, 1'b1, chain[k - 1].dst, 1'b0);
      send(ld);
      for (int k = 0; k < 5; k++)
        send(chain[k]);
      tick();
      for (int k = 0; k < 3; k++) begin
        cons[k] = (variant < 2) ? dep_op(OP_ALU, 1, TAG_W'(tags[k])) :
                                  make_op(OP_ALU, 1, '0, 1'b1, TAG_W'(tags[k]), 1'b0);
        send(cons[k]);
      end

      // entries that wait on the pick of the verdict cycle
      tail[0] = dep_op(OP_ALU, 1, chain[4].dst);
      tail[1] = make_op(OP_ALU, 1, '0, 1'b1, chain[4].dst, 1'b0);
      send(tail[0]);
      send(tail[1]);
      wait_issued(ld);
      first = iss_first(ld);
      b = 9 * int'(tb_port) + u_slot[uid_of(ld.payload)];
      v = '0;
      v[b] = 1'b1;

      // broadcasts with the slot in bc_in, in the input register and compared in the verdict cycle
      for (int k = 0; k < 3; k++)
        void'(remote_new(TAG_W'(tags[k]), 1, v, k, first + 5 + k, -1, 1'b0));
      while (cyc < first + 6)
        tick();

      // lanes written in the verdict cycle
      late[0] = dep_op(OP_ALU, 1, chain[4].dst);
      late[1] = dep_op(OP_ALU, 1, TAG_W'(tags[1]));
      late[2] = dep_op(OP_ALU, 1, TAG_W'(tags[2]));
      for (int k = 0; k < 3; k++)
        send(late[k]);
      tick();

      // a lane in the input register in the verdict cycle
      late[3] = dep_op(OP_ALU, 1, TAG_W'(tags[2]));
      send(late[3]);
      tick(3);
      if (hout[(first + 8) % HIST].iss_valid !== 1'b1)
        err("inflight: no issue in the cycle after the verdict");
      else if (hout[(first + 8) % HIST].iss_vec[b] !== miss)
        err($sformatf("inflight: issue record after the %s holds slot bit %b", miss ? "miss" : "hit",
                      hout[(first + 8) % HIST].iss_vec[b]));
      if (miss && hout[(first + 8) % HIST].bc_out_valid !== 1'b0)
        err("inflight: bc_out not dropped by the miss");
      if (!miss && (hout[(first + 8) % HIST].bc_out_valid !== 1'b1 || hout[(first + 8) % HIST].bc_out_vec[b] !== 1'b0))
        err("inflight: bc_out lost or kept the slot after the hit");
      tick(80);
      for (int k = 0; k < 5; k++)
        expect_eq("chain op issues", iss_count(chain[k]), miss ? 2 : 1);
      expect_eq("lane woken by the own pick of the verdict cycle, issues", iss_count(late[0]), 1);
      if (miss && iss_first(late[0]) <= iss_last(chain[4]))
        err($sformatf("uid %0d, written in the verdict cycle, issued in %0d on the missed pick of uid %0d",
                      uid_of(late[0].payload), iss_first(late[0]), uid_of(chain[4].payload)));
      foreach (tail[k]) begin
        expect_eq("entry woken by the own pick of the verdict cycle, issues", iss_count(tail[k]), 1);
        if (miss && iss_first(tail[k]) <= iss_last(chain[4]))
          err($sformatf("uid %0d issued in %0d on the missed pick of uid %0d", uid_of(tail[k].payload),
                        iss_first(tail[k]), uid_of(chain[4].payload)));
      end
      r_bc_at[hold] = cyc;
      r_done_at[hold] = -1;
      drain(300);
    end

    // misses of both ports at one edge, with an op that depends on both loads
    ld = ready_op(OP_LOAD, 4);
    ty = int'(alloc_tag());
    z = dep2_op(OP_ALU, 1, ld.dst, TAG_W'(ty));
    u_fill_pol[uid_of(ld.payload)] = 4;
    send(ld);
    send(z);
    wait_issued(ld);
    first = iss_first(ld);
    ry = remote_new(TAG_W'(ty), 4, '0, remote_load_lane, first + 1, -1, 1'b1);
    r_pol[ry] = 5;
    tick(80);
    expect_eq("op on two missed loads issued twice", iss_count(z), 2);
    drain(300);
    slot_sweep();

    // misses everywhere
    plain_rate = 150;
    miss_permille = 300;
    remote_miss_permille = 300;
    auto_remote = 1'b1;
    auto_traffic = 1'b1;
    tick(1500);
    drain(1500);
  endtask

  // RESET
  task automatic test_reset();
    uop_t loads[9];
    uop_t dp;
    int   start;

    tb_port = 1'b0;
    do_reset(3);
    miss_permille = 200;
    remote_miss_permille = 200;
    plain_rate = 150;

    for (int round = 0; round < 2; round++) begin
      auto_remote = 1'b1;
      auto_traffic = 1'b1;
      tick(300 + 37 * round);
      auto_remote = 1'b0;
      auto_traffic = 1'b0;
      reset_noise = (round == 0);
      do_reset(round == 0 ? 3 : 1);
      reset_noise = 1'b0;

      // the first cycle after the reset: every entry and slot is free
      start = cyc;
      for (int k = 0; k < 6; k++) begin
        loads[k] = ready_op(OP_LOAD, 4);
        send(loads[k]);
      end
      tick();
      for (int k = 6; k < 9; k++) begin
        loads[k] = ready_op(OP_LOAD, 4);
        send(loads[k]);
      end
      dp = dep_op(OP_ALU, 1, loads[0].dst);
      send(dp);
      tick(14);
      if (hout[start % HIST].occ_used !== 6'd0)
        err($sformatf("occ_used %0d in the first cycle after reset", hout[start % HIST].occ_used));
      for (int k = 0; k < 9; k++)
        expect_eq("load sent in the first cycle after reset", iss_first(loads[k]), start + 3 + k);
      drain(300);
    end
  endtask

  // OPS WITHOUT A DESTINATION
  function automatic uop_t reader(int source, logic [TAG_W-1:0] tag);
    case (source)
      0: return dep_op(OP_ALU, 1, tag);
      1: return make_op(OP_ALU, 1, '0, 1'b1, tag, 1'b0);
      default: return dep2_op(OP_ALU, 1, tag, tag);
    endcase
  endfunction

  function automatic uop_t plain_op(int kind, logic [TAG_W-1:0] tag);
    case (kind % 3)
      0: return without_dst(ready_op(OP_MUL, 3), tag);
      1: return without_dst(ready_op(OP_STORE, 1), tag);
      default: return without_dst(ready_op(OP_LOAD, 4), tag);
    endcase
  endfunction

  // an op without a destination is picked with bc_out idle and completes without a destination
  task automatic wait_plain_done(uop_t x, string what);
    for (int i = 0; i < 40 && done_count(x) == 0; i++)
      tick();
    if (done_count(x) == 0) begin
      err($sformatf("%s: op without a destination, uid %0d, never completed", what, uid_of(x.payload)));
      return;
    end
    if (hout[iss_first(x) % HIST].iss_dst_valid !== 1'b0 || hout[iss_first(x) % HIST].bc_out_valid !== 1'b0)
      err($sformatf("%s: pick of uid %0d shows iss_dst_valid %b bc_out_valid %b", what, uid_of(x.payload),
                    hout[iss_first(x) % HIST].iss_dst_valid, hout[iss_first(x) % HIST].bc_out_valid));
    if (hout[done_at(x) % HIST].done_out_dst_valid !== 1'b0)
      err($sformatf("%s: completion of uid %0d shows done_out_dst_valid %b", what, uid_of(x.payload),
                    hout[done_at(x) % HIST].done_out_dst_valid));
  endtask

  // A producer P waits on a held op of another slice. An op without a
  // destination that carries P's tag is picked and completes first, and the
  // reader of P must sleep until P's own pick, wherever the three are written.
  task automatic plain_before_producer(int placement, int source);
    logic [TAG_W-1:0] hold_tag = alloc_tag();
    int   hold = remote_new(hold_tag, 1, '0, placement % REMOTES, -1, -2, 1'b0);
    uop_t p = dep_op(OP_DIV, 12, hold_tag);
    uop_t c = reader(source, p.dst);
    uop_t x = plain_op(placement + source, p.dst);
    int   start;
    string what;

    case (placement)
      0: begin
        what = "one group, reader older";
        send(p);
        send(c);
        send(x);
      end
      1: begin
        what = "one group, op without a destination oldest";
        send(x);
        send(p);
        send(c);
      end
      2: begin
        what = "op without a destination in an older lane of the reader's group";
        send(p);
        tick();
        send(x);
        send(c);
      end
      3: begin
        what = "op without a destination in an entry as the reader is written";
        send(p);
        tick();
        send(x);
        tick();
        send(c);
      end
      4: begin
        what = "reader written as the op without a destination is picked";
        send(p);
        send(x);
        tick();
        send(c);
      end
      default: begin
        what = "reader driven a cycle after the completion without a destination";
        send(p);
        send(x);
        for (int i = 0; i < 40 && done_count(x) == 0; i++)
          tick();
        send(c);
      end
    endcase
    what = $sformatf("%s, source %0d", what, source);
    wait_plain_done(x, what);
    tick(16);
    if (placement == 5)
      expect_eq($sformatf("%s: reader dispatched", what), u_disp[uid_of(c.payload)], done_at(x) + 1);
    expect_eq($sformatf("%s: reader issued before its producer", what), iss_count(c), 0);
    expect_eq($sformatf("%s: producer issued before its source", what), iss_count(p), 0);

    start = cyc;
    r_bc_at[hold] = start;
    r_done_at[hold] = -1;
    tick(20);
    expect_eq($sformatf("%s: producer after its source", what), iss_first(p), start + 3);
    expect_eq($sformatf("%s: reader after its producer's pick", what), iss_first(c) - iss_first(p), 12);
    drain(200);
  endtask

  // The reader and the op without a destination are written after P's pick,
  // so only P's completion can wake the reader.
  task automatic plain_after_pick(int source);
    uop_t p = ready_op(OP_DIV, 12);
    uop_t c;
    uop_t x;
    string what = $sformatf("written after the producer's pick, source %0d", source);

    send(p);
    wait_issued(p);
    x = plain_op(source % 2, p.dst);
    c = reader(source, p.dst);
    send(x);
    if (source == 2)
      tick();
    send(c);
    wait_plain_done(x, what);
    tick(30);
    if (done_at(x) >= done_at(p))
      err($sformatf("%s: op without a destination completed in %0d, not before its producer in %0d", what,
                    done_at(x), done_at(p)));
    expect_eq($sformatf("%s: reader woken by the producer's completion", what), iss_first(c) - done_at(p), 4);
    expect_eq($sformatf("%s: reader issued once", what), iss_count(c), 1);
    drain(200);
  endtask

  // the op without a destination carries the tag of a producer in another slice
  task automatic plain_remote_tag(int kind);
    logic [TAG_W-1:0] remote_tag = alloc_tag();
    int   remote = remote_new(remote_tag, 1, '0, (kind + 3) % REMOTES, -1, -2, 1'b0);
    uop_t c = reader(kind, remote_tag);
    uop_t x = plain_op(kind, remote_tag);
    int   start;
    string what = $sformatf("op without a destination on a remote tag, source %0d", kind);

    send(c);
    send(x);
    wait_plain_done(x, what);
    tick(16);
    expect_eq($sformatf("%s: reader issued before its producer", what), iss_count(c), 0);
    start = cyc;
    r_bc_at[remote] = start;
    r_done_at[remote] = -1;
    tick(10);
    expect_eq($sformatf("%s: reader after the remote pick", what), iss_first(c), start + 3);
    drain(200);
  endtask

  task automatic test_no_destination();
    tb_port = 1'b0;
    do_reset(4);
    for (int placement = 0; placement < 6; placement++)
      for (int source = 0; source < 3; source++)
        plain_before_producer(placement, source);
    for (int source = 0; source < 3; source++) begin
      plain_after_pick(source);
      plain_remote_tag(source);
    end
  endtask

  // POWER VIRUS
  task automatic test_virus();
    int picks0;
    int start;
    int picks;
    longint occupancy = 0;

    tb_port = 1'b0;
    do_reset(3);
    virus_mode = 1'b1;
    virus_miss_next = cyc;
    stretch_on = 1'b1;
    ready_share = 75;
    remote_rate = 700;
    auto_remote = 1'b1;
    auto_traffic = 1'b1;
    tick(200);
    picks0 = picks_seen;
    start = cyc;
    for (int k = 0; k < 3000; k++) begin
      tick();
      occupancy += longint'(occ_used);
    end
    picks = picks_seen - picks0;
    $display("virus: %0d picks in %0d cycles, mean occupancy %0d of %0d", picks, cyc - start,
             int'(occupancy / 3000), ENTRIES);
    if (picks * 100 < (cyc - start) * 98)
      err("virus: the slice did not pick in nearly every cycle");
    virus_mode = 1'b0;
    stretch_on = 1'b0;
    report_stretch();
    drain(1500);
  endtask

  function automatic void report_stretch();
    int length;
    int gap = 0;
    int misses = 0;
    int previous;
    if (stretch_first < 0) begin
      $display("virus stretch: none");
      err("virus: no cycle in which the slice picked");
      return;
    end
    length = stretch_last - stretch_first + 1;
    previous = stretch_first - 1;
    foreach (stretch_misses[i])
      if (stretch_misses[i] >= stretch_first && stretch_misses[i] <= stretch_last) begin
        gap = max2(gap, stretch_misses[i] - previous);
        previous = stretch_misses[i];
        misses++;
      end
    gap = max2(gap, stretch_last + 1 - previous);
    $display("virus stretch: cycles %0d to %0d, %0d picks, %0d misses at most %0d cycles apart", stretch_first,
             stretch_last, stretch_picks, misses, gap);
    $display("FIGURE virus_stretch_start_ns %0.3f", stretch_start_ns);
    $display("FIGURE virus_stretch_end_ns %0.3f", stretch_start_ns + real'(length) * period_ns);
    $display("FIGURE virus_stretch_picks_per_cycle %0.3f", real'(stretch_picks) / real'(length));
  endfunction

  // SCAN SHIFT
  task automatic test_shift();
    tb_port = 1'b0;
    do_reset(3);
    miss_permille = 100;
    remote_miss_permille = 100;
    auto_remote = 1'b1;
    auto_traffic = 1'b1;
    tick(200);
    drain(600);

    // shift at the phase clock, 5 ns, with the functional inputs idle
    check_en = 1'b0;
    tb_scan_en = 1'b1;
    half_ns = 2.0 * period_ns;
    tick(3000);
    tb_scan_en = 1'b0;
    half_ns = period_ns / 2.0;
    do_reset(3);

    auto_remote = 1'b1;
    auto_traffic = 1'b1;
    tick(300);
    drain(800);
  endtask

  // CONSTRAINED RANDOM
  task automatic test_random();
    tb_port = bit'(seed % 2);
    own_lane = urange(0, SLICES - 1);
    remote_load_lane = urange(0, REMOTES - 1);
    miss_permille = 150;
    remote_miss_permille = 150;
    $display("random: seed %0d, load port %0d, own done lane %0d", seed, tb_port, own_lane);
    do_reset(3);
    auto_remote = 1'b1;
    auto_traffic = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      depth_target = chance(500) ? ENTRIES : urange(2, ENTRIES);
      load_share = urange(5, 80);
      ready_share = urange(10, 70);
      remote_rate = urange(100, 900);
      remote_long = urange(0, 1000);
      remote_vec_rate = urange(0, 1000);
      miss_permille = urange(0, 400);
      remote_miss_permille = urange(0, 400);
      burst_rate = chance(300) ? urange(300, 1000) : 0;
      compare_rate = urange(0, 500);
      plain_rate = urange(50, 300);
      $display("random phase %0d: depth %0d, loads %0d%%, ready %0d%%, remote %0d, misses %0d %0d, no destination %0d",
               phase, depth_target, load_share, ready_share, remote_rate, miss_permille, remote_miss_permille,
               plain_rate);
      tick(800);
    end
    drain(2000);
  endtask

  // RUN
  task automatic run_test(string name);
    case (name)
      "basic":          test_basic();
      "local_gap":      test_local_gap();
      "alloc":          test_alloc();
      "remote":         test_remote();
      "replay":         test_replay();
      "inflight":       test_inflight();
      "reset":          test_reset();
      "virus":          test_virus();
      "shift":          test_shift();
      "random":         test_random();
      "no_destination": test_no_destination();
      "held_wake":      test_held_wake();
      "reused_entry":   test_reused_entry();
      default:          err($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    half_ns = period_ns / 2.0;
    rng = rng ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    tags_reset();
    model_reset();
    for (int k = 0; k < PORT_SLOTS; k++) begin
      rs_owner[k] = -1;
      rs_release[k] = -100;
    end
    for (int lag = 0; lag < 2; lag++) begin
      occ_used_ok[lag] = 1'b1;
      occ_pois_ok[lag] = 1'b1;
    end
    for (int i = 0; i < HIST; i++)
      hin[i] = '0;

    // a run may name several tests, separated by commas
    for (int i = 0, from = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(from, i - 1));
        from = i + 1;
      end

    check_all_done();
    $display("run %s: %0d cycles, %0d picks, %0d errors", test_name, cyc, picks_seen, errors);
    $display("ops without a destination: %0d, %0d of them on the tag of a producer in flight", plain_sent,
             plain_shared);
    $display("occupancy outputs match the entries of this cycle: used %0d poison %0d, of the last cycle: used %0d poison %0d",
             occ_used_ok[0], occ_pois_ok[0], occ_used_ok[1], occ_pois_ok[1]);
    finish_run();
  end

endmodule
