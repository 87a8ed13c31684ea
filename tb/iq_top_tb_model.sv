// Cycle model of the eight slices and the top's pipelines, checked at the issue and completion ports.
module iq_top_tb_model
  import iq_top_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_mode,
  input  bit           run,                 // core out of reset and credits given
  input  int           entries,
  input  logic [31:0]  lat_table,
  input  logic [5:0]   disp_valid,
  input  logic [17:0]  disp_class,
  input  logic [5:0]   disp_dst_valid,
  input  logic [53:0]  disp_dst,
  input  logic [53:0]  disp_src0,
  input  logic [53:0]  disp_src1,
  input  logic [5:0]   disp_src0_ready,
  input  logic [5:0]   disp_src1_ready,
  input  logic [191:0] disp_payload,
  input  logic [7:0]   disp_done_valid,
  input  logic [71:0]  disp_done_tag,
  input  logic [7:0]   disp_credit_alu,
  input  logic [7:0]   disp_credit_load,
  input  logic [7:0]   disp_credit_store,
  input  logic [7:0]   disp_credit_complex,
  input  logic [7:0]   iss_valid,
  input  logic [23:0]  iss_class,
  input  logic [7:0]   iss_dst_valid,
  input  logic [71:0]  iss_dst,
  input  logic [71:0]  iss_src0,
  input  logic [71:0]  iss_src1,
  input  logic [255:0] iss_payload,
  input  logic [143:0] iss_vec,
  input  logic [7:0]   iss_slot,
  input  logic [1:0]   ld_valid,
  input  logic [1:0]   ld_hit,
  input  logic [5:0]   ld_miss_id,
  input  logic         ld_fill_valid,
  input  logic [2:0]   ld_fill_id,
  output int           errors
);

  localparam int HIST = 64;
  localparam int MAXE = 36;

  typedef logic [SLOTS-1:0] vec_t;

  typedef struct packed {
    logic [5:0]   valid;
    logic [17:0]  cls;
    logic [5:0]   dst_valid;
    logic [53:0]  dst;
    logic [53:0]  src0;
    logic [53:0]  src1;
    logic [5:0]   ready0;
    logic [5:0]   ready1;
    logic [191:0] payload;
    logic [31:0]  lat_table;
    logic [1:0]   ld_valid;
    logic [1:0]   ld_hit;
    logic [5:0]   ld_miss_id;
    logic         fill_valid;
    logic [2:0]   fill_id;
  } in_t;

  typedef struct packed {
    logic [7:0]   iss_valid;
    logic [23:0]  iss_class;
    logic [7:0]   iss_dst_valid;
    logic [71:0]  iss_dst;
    logic [71:0]  iss_src0;
    logic [71:0]  iss_src1;
    logic [255:0] iss_payload;
    logic [143:0] iss_vec;
    logic [7:0]   iss_slot;
    logic [7:0]   done_valid;
    logic [71:0]  done_tag;
    logic [31:0]  credits;
  } out_t;

  typedef struct packed {
    logic [2:0]  cls;
    logic        dst_valid;
    logic [8:0]  dst;
    logic [3:0]  lat;
    logic [8:0]  src0;
    logic [8:0]  src1;
    logic        ready0;
    logic        ready1;
    logic [31:0] payload;
  } lane_t;

  // PORT HISTORY
  in_t  in_h  [HIST];
  out_t out_h [HIST];
  int   now = 0;
  int   start = 0;
  bit   active = 1'b0;
  int   next_step = 0;

  // ENTRIES
  bit          e_valid  [SLICES][MAXE];
  longint      e_seq    [SLICES][MAXE];
  logic [2:0]  e_cls    [SLICES][MAXE];
  bit          e_dv     [SLICES][MAXE];
  logic [8:0]  e_dst    [SLICES][MAXE];
  logic [3:0]  e_lat    [SLICES][MAXE];
  logic [31:0] e_pay    [SLICES][MAXE];
  logic [8:0]  e_src    [SLICES][MAXE][2];
  bit          e_woken  [SLICES][MAXE][2];
  int          e_count  [SLICES][MAXE][2];
  vec_t        e_vec    [SLICES][MAXE][2];
  int          e_poison [SLICES][MAXE][2];   // 0 clear, 1 set, 2 either
  bit          e_fresh  [SLICES][MAXE][2];
  bit          e_picked [SLICES][MAXE];
  int          e_pick_at[SLICES][MAXE];
  bit          e_missed [SLICES][MAXE];
  logic [2:0]  e_miss_id[SLICES][MAXE];
  bit          e_replay [SLICES][MAXE];
  int          e_slot   [SLICES][MAXE];
  vec_t        e_own    [SLICES][MAXE];
  int          e_elig   [SLICES][MAXE];
  longint      next_seq = 0;
  int          slot_owner [2][PORT_SLOTS];

  // STEERING
  int    steered [SLICES];
  int    freed [SLICES];
  lane_t lane_h [HIST][SLICES][LANES];
  int    lane_n [HIST][SLICES];

  // BROADCASTS, COMPLETIONS AND VERDICTS BY STEP
  bit    pick_v   [HIST][SLICES];
  logic [8:0] pick_tag [HIST][SLICES];
  int    pick_lat [HIST][SLICES];
  vec_t  pick_vec [HIST][SLICES];
  bit    done_v   [HIST][SLICES];
  logic [8:0] done_tag [HIST][SLICES];
  bit    quiet_h  [HIST][SLICES];           // by output cycle: a completion without a destination
  vec_t  hit_h  [HIST];
  vec_t  miss_h [HIST];
  logic [2:0] miss_id_h [HIST][2];
  bit    filled_h [HIST][2];
  bit    fill_h [HIST];
  logic [2:0] fill_id_h [HIST];

  // OCCUPANCY BY STEP
  int    used_h  [HIST][SLICES];
  int    pmin_h  [HIST][SLICES];
  int    pmax_h  [HIST][SLICES];
  int    last_step = -1;
  int    completions [4];
  int    used_max [SLICES];
  int    poison_max [SLICES];

  // WAKE SOURCES OF THE STEP
  bit          w_pick_v;
  logic [8:0]  w_pick_tag;
  int          w_pick_count;
  vec_t        w_pick_vec;
  bit          w_rem_v   [SLICES];
  logic [8:0]  w_rem_tag [SLICES];
  int          w_rem_lat [SLICES];
  vec_t        w_rem_vec [SLICES];
  bit          w_done_v  [SLICES];
  logic [8:0]  w_done_tag[SLICES];
  vec_t        w_hit;
  vec_t        w_miss;

  // Completions without a destination, by output cycle, for the bench's credit count
  int    quiet_uid [$];
  int    quiet_cycle [$];

  initial begin
    errors = 0;
    for (int s = 0; s < SLICES; s++) begin
      used_max[s] = 0;
      poison_max[s] = 0;
    end
  end

  function automatic void err(string message);
    errors++;
    if (errors <= 25) $display("BENCH FAIL cycle %0d: model: %s", now, message);
  endfunction

  function automatic int uid_of(logic [31:0] payload);
    return int'(payload[23:0]);
  endfunction

  function automatic int lat_min1(int lat);
    return (lat == 0) ? 1 : lat;
  endfunction

  function automatic in_t in_at(int c);
    if (c < start) return '0;
    return in_h[c % HIST];
  endfunction

  function automatic out_t out_at(int c);
    if (c < start) return '0;
    return out_h[c % HIST];
  endfunction

  // RESET
  function automatic void model_reset(int c);
    start = c;
    next_step = c;
    last_step = c - 1;
    next_seq = 0;
    quiet_uid.delete();
    quiet_cycle.delete();
    for (int s = 0; s < SLICES; s++) begin
      steered[s] = 0;
      freed[s] = 0;
      for (int e = 0; e < MAXE; e++) begin
        e_valid[s][e] = 1'b0;
        e_picked[s][e] = 1'b0;
        e_missed[s][e] = 1'b0;
        e_own[s][e] = '0;
      end
    end
    for (int p = 0; p < 2; p++)
      for (int k = 0; k < PORT_SLOTS; k++) slot_owner[p][k] = -1;
    for (int h = 0; h < HIST; h++) begin
      hit_h[h] = '0;
      miss_h[h] = '0;
      fill_h[h] = 1'b0;
      for (int p = 0; p < 2; p++) filled_h[h][p] = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        pick_v[h][s] = 1'b0;
        done_v[h][s] = 1'b0;
        quiet_h[h][s] = 1'b0;
        lane_n[h][s] = 0;
        used_h[h][s] = 0;
        pmin_h[h][s] = 0;
        pmax_h[h][s] = 0;
      end
    end
  endfunction

  // STEERING
  function automatic bit done_match(int c, logic [8:0] tag);
    out_t o = out_at(c);
    for (int s = 0; s < SLICES; s++) begin
      if (o.done_valid[s] && o.done_tag[9*s +: 9] == tag) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Lanes sent in k-1 are steered in k. Steering counts an entry free from the cycle after
  // its completion is on disp_done_. A completion without a destination frees its entry
  // in the same cycle as one with a destination would.
  function automatic void steer(int k);
    in_t  d = in_at(k - 1);
    out_t o = out_at(k - 1);
    int   free [SLICES];
    int   rank [SLICES];
    int   members;
    int   h = k % HIST;

    for (int s = 0; s < SLICES; s++) begin
      if (o.done_valid[s] || quiet_h[(k - 1) % HIST][s]) freed[s]++;
      free[s] = entries - steered[s] + freed[s];
      lane_n[h][s] = 0;
    end

    for (int pc = 0; pc < 4; pc++) begin
      members = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_class_of(s) == pc) begin
          rank[members] = s;
          members++;
        end
      end

      // Most free first, lower slice first on a tie
      for (int i = 1; i < members; i++) begin
        for (int j = i; j > 0; j--) begin
          if (free[rank[j]] > free[rank[j-1]]) begin
            int t = rank[j];
            rank[j] = rank[j-1];
            rank[j-1] = t;
          end
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        lane_t l;
        int r = 0;
        if (!d.valid[lane] || port_class_of(d.cls[3*lane +: 3]) != pc) continue;
        while (r < members && free[rank[r]] <= 0) r++;
        if (r == members) begin
          err($sformatf("lane %0d sent in %0d finds no slice with a free entry", lane, k - 1));
          continue;
        end
        l.cls = d.cls[3*lane +: 3];
        l.dst_valid = d.dst_valid[lane];
        l.dst = d.dst[9*lane +: 9];
        l.lat = d.lat_table[4*l.cls +: 4];
        l.src0 = d.src0[9*lane +: 9];
        l.src1 = d.src1[9*lane +: 9];
        l.ready0 = d.ready0[lane] || done_match(k, l.src0) || done_match(k - 1, l.src0);
        l.ready1 = d.ready1[lane] || done_match(k, l.src1) || done_match(k - 1, l.src1);
        l.payload = d.payload[32*lane +: 32];
        lane_h[h][rank[r]][lane_n[h][rank[r]]] = l;
        lane_n[h][rank[r]]++;
        free[rank[r]]--;
        steered[rank[r]]++;
      end
    end
  endfunction

  // WAKEUP
  function automatic void wake(int s, int e, int j);
    logic [8:0] t = e_src[s][e][j];

    // A completion wins over a pick of the same tag
    for (int k = 0; k < SLICES; k++) begin
      if (w_done_v[k] && w_done_tag[k] == t) begin
        e_woken[s][e][j] = 1'b1;
        e_count[s][e][j] = 0;
        e_vec[s][e][j] = '0;
        e_poison[s][e][j] = 0;
        e_fresh[s][e][j] = 1'b1;
        return;
      end
    end
    if (e_woken[s][e][j]) return;

    if (w_pick_v && w_pick_tag == t) begin
      if ((w_pick_vec & w_miss) != '0) begin
        if (e_poison[s][e][j] == 0) e_poison[s][e][j] = 2;
      end else begin
        e_woken[s][e][j] = 1'b1;
        e_count[s][e][j] = w_pick_count;
        e_vec[s][e][j] = w_pick_vec & ~w_hit;
        e_poison[s][e][j] = 0;
        e_fresh[s][e][j] = 1'b1;
      end
      return;
    end

    for (int k = 0; k < SLICES; k++) begin
      if (k == s || !w_rem_v[k] || w_rem_tag[k] != t) continue;
      if ((w_rem_vec[k] & w_miss) != '0) begin
        if (e_poison[s][e][j] == 0) e_poison[s][e][j] = 2;
      end else begin
        e_woken[s][e][j] = 1'b1;
        e_count[s][e][j] = (w_rem_lat[k] > 4) ? w_rem_lat[k] - 4 : 0;
        e_vec[s][e][j] = w_rem_vec[k] & ~w_hit;
        e_poison[s][e][j] = 0;
        e_fresh[s][e][j] = 1'b1;
      end
      return;
    end
  endfunction

  function automatic bit requests(int s, int e, int free_slots);
    return e_valid[s][e] && !e_picked[s][e] && !e_missed[s][e] &&
           e_woken[s][e][0] && e_woken[s][e][1] && e_count[s][e][0] == 0 && e_count[s][e][1] == 0 &&
           (e_cls[s][e] != CLS_LOAD || free_slots > 0);
  endfunction

  function automatic int find_payload(int s, logic [31:0] payload);
    for (int e = 0; e < entries; e++) begin
      if (e_valid[s][e] && e_pay[s][e] === payload) return e;
    end
    return -1;
  endfunction

  // ONE SLICE, ONE STEP
  function automatic void slice_step(int s, int m);
    out_t o = out_at(m + 2);
    int   h = m % HIST;
    int   port = s - 4;
    bit   load_slice = (s == 4 || s == 5);
    int   free_slots = 0;
    int   pred = -1;
    int   act = -1;
    int   xdone = -1;
    int   slot = -1;
    int   used = 0;
    int   pmin = 0;
    int   pmax = 0;
    int   blat = 0;
    vec_t pv = '0;
    vec_t hit = hit_h[h];
    vec_t miss = miss_h[h];

    // OCCUPANCY
    for (int e = 0; e < entries; e++) begin
      if (!e_valid[s][e]) continue;
      used++;
      pmin += int'(e_poison[s][e][0] == 1 || e_poison[s][e][1] == 1);
      pmax += int'(e_poison[s][e][0] != 0 || e_poison[s][e][1] != 0);
    end
    used_h[h][s] = used;
    pmin_h[h][s] = pmin;
    pmax_h[h][s] = pmax;
    if (used > used_max[s]) used_max[s] = used;
    if (pmin > poison_max[s]) poison_max[s] = pmin;

    // COMPLETION ELIGIBILITY
    for (int e = 0; e < entries; e++) begin
      if (e_valid[s][e] && e_picked[s][e] && e_elig[s][e] < 0 &&
          m >= e_pick_at[s][e] + lat_min1(int'(e_lat[s][e])) &&
          ((e_vec[s][e][0] | e_vec[s][e][1] | e_own[s][e]) == '0))
        e_elig[s][e] = m;
    end

    // SELECT
    if (load_slice) begin
      for (int k = 0; k < PORT_SLOTS; k++) free_slots += int'(slot_owner[port][k] < 0);
    end
    for (int e = 0; e < entries; e++) begin
      if (requests(s, e, free_slots) && (pred < 0 || e_seq[s][e] < e_seq[s][pred])) pred = e;
    end

    if (o.iss_valid[s] === 1'b1) begin
      logic [31:0] payload = o.iss_payload[32*s +: 32];
      int e = find_payload(s, payload);
      if (e < 0) err($sformatf("port %0d issues uid %0d, which is in no entry of slice %0d", s, uid_of(payload), s));
      else if (pred < 0)
        err($sformatf("port %0d issues uid %0d picked in %0d, but no entry requests (it waits on %s)", s, uid_of(payload), m,
                      e_picked[s][e] ? "nothing, it is picked" : e_missed[s][e] ? "its fill" : "a source"));
      else if (e != pred)
        err($sformatf("port %0d issues uid %0d picked in %0d, expected the oldest requesting uid %0d",
                      s, uid_of(payload), m, uid_of(e_pay[s][pred])));
      act = e;
    end else begin
      if (o.iss_valid[s] !== 1'b0) err($sformatf("iss_valid[%0d] unknown", s));
      else if (pred >= 0) err($sformatf("port %0d picks nothing in %0d, expected uid %0d", s, m, uid_of(e_pay[s][pred])));
    end

    if (act >= 0) begin
      if (e_cls[s][act] == CLS_LOAD && load_slice) begin
        slot = int'(o.iss_slot[4*port +: 4]);
        if ($isunknown(o.iss_slot[4*port +: 4]) || slot >= PORT_SLOTS) begin
          err($sformatf("load uid %0d on slot %0d", uid_of(e_pay[s][act]), slot));
          slot = -1;
        end else if (slot_owner[port][slot] >= 0) begin
          err($sformatf("load uid %0d given slot %0d, which uid %0d holds", uid_of(e_pay[s][act]), slot,
                        uid_of(e_pay[s][slot_owner[port][slot]])));
          slot = -1;
        end
        if (slot < 0) begin
          for (int k = PORT_SLOTS - 1; k >= 0; k--) begin
            if (slot_owner[port][k] < 0) slot = k;
          end
        end
      end
      pv = e_vec[s][act][0] | e_vec[s][act][1];
      if (slot >= 0) pv[PORT_SLOTS * port + slot] = 1'b1;
      blat = lat_min1(int'(e_lat[s][act]));
      if (e_cls[s][act] == CLS_LOAD && e_replay[s][act] && blat < 9) blat = 9;

      // Issue record
      if (o.iss_dst_valid[s] !== e_dv[s][act])
        err($sformatf("uid %0d on port %0d destination valid %b, sent %b", uid_of(e_pay[s][act]), s, o.iss_dst_valid[s], e_dv[s][act]));
      if (o.iss_class[3*s +: 3] !== e_cls[s][act] || (e_dv[s][act] && o.iss_dst[9*s +: 9] !== e_dst[s][act]) ||
          o.iss_src0[9*s +: 9] !== e_src[s][act][0] || o.iss_src1[9*s +: 9] !== e_src[s][act][1])
        err($sformatf("uid %0d record class %0d dst %0d sources %0d %0d, sent %0d %0d %0d %0d", uid_of(e_pay[s][act]),
                      o.iss_class[3*s +: 3], o.iss_dst[9*s +: 9], o.iss_src0[9*s +: 9], o.iss_src1[9*s +: 9],
                      e_cls[s][act], e_dst[s][act], e_src[s][act][0], e_src[s][act][1]));
      if (o.iss_vec[18*s +: 18] !== (pv & ~hit))
        err($sformatf("uid %0d on port %0d vector %h, expected %h", uid_of(e_pay[s][act]), s, o.iss_vec[18*s +: 18], pv & ~hit));
    end

    // COMPLETION
    begin
      int oldest = -1;
      for (int e = 0; e < entries; e++) begin
        if (e_valid[s][e] && e_elig[s][e] >= 0 && (oldest < 0 || e_seq[s][e] < e_seq[s][oldest])) oldest = e;
      end
      if (oldest >= 0 && !e_dv[s][oldest]) begin
        // Without a destination the completion only frees the entry and returns the credit
        if (o.done_valid[s] !== 1'b0)
          err($sformatf("slice %0d shows a completion with tag %0d, expected the quiet completion of uid %0d (no destination)",
                        s, o.done_tag[9*s +: 9], uid_of(e_pay[s][oldest])));
        xdone = oldest;
        quiet_uid.push_back(uid_of(e_pay[s][oldest]));
        quiet_cycle.push_back(m + 2);
      end else if (o.done_valid[s] === 1'b1) begin
        logic [8:0] tag = o.done_tag[9*s +: 9];
        for (int e = 0; e < entries; e++) begin
          if (e_valid[s][e] && e_dv[s][e] && e_dst[s][e] === tag) xdone = e;
        end
        if (xdone < 0) err($sformatf("slice %0d completes tag %0d, which is in no entry", s, tag));
        else if (e_elig[s][xdone] < 0)
          err($sformatf("uid %0d completes early in slice %0d (picked %s at %0d, latency %0d, vector %h, %s)",
                        uid_of(e_pay[s][xdone]), s, e_picked[s][xdone] ? "" : "and cancelled", e_pick_at[s][xdone],
                        e_lat[s][xdone], e_vec[s][xdone][0] | e_vec[s][xdone][1] | e_own[s][xdone],
                        e_missed[s][xdone] ? "missed" : "not missed"));
        else if (oldest != xdone)
          err($sformatf("uid %0d completes in slice %0d before the older uid %0d, complete since %0d",
                        uid_of(e_pay[s][xdone]), s, uid_of(e_pay[s][oldest]), e_elig[s][oldest]));
      end else begin
        if (o.done_valid[s] !== 1'b0) err($sformatf("completion valid %0d unknown", s));
        else if (oldest >= 0)
          err($sformatf("uid %0d in slice %0d complete since %0d, but no completion in %0d", uid_of(e_pay[s][oldest]),
                        s, e_elig[s][oldest], m));
      end
    end

    quiet_h[(m + 2) % HIST][s] = xdone >= 0 && !e_dv[s][xdone];
    if (xdone >= 0) completions[slice_class_of(s)]++;

    // WAKE
    w_pick_v = act >= 0 && e_dv[s][act];
    w_pick_tag = (act >= 0) ? e_dst[s][act] : '0;
    w_pick_count = blat - 1;
    w_pick_vec = pv;
    for (int e = 0; e < entries; e++) begin
      e_fresh[s][e][0] = 1'b0;
      e_fresh[s][e][1] = 1'b0;
    end
    for (int e = 0; e < entries; e++) begin
      if (!e_valid[s][e]) continue;
      for (int j = 0; j < 2; j++) begin
        wake(s, e, j);
        if (!e_fresh[s][e][j] && e_woken[s][e][j] && e_count[s][e][j] > 0) e_count[s][e][j]--;
      end
    end

    // PICK AND FREE
    pick_v[h][s] = w_pick_v && ((pv & miss) == '0);
    pick_tag[h][s] = w_pick_tag;
    pick_lat[h][s] = blat;
    pick_vec[h][s] = pv & ~hit;
    if (act >= 0) begin
      e_picked[s][act] = 1'b1;
      e_pick_at[s][act] = m;
      e_elig[s][act] = -1;
      e_replay[s][act] = 1'b0;
      e_slot[s][act] = slot;
      if (slot >= 0) begin
        slot_owner[port][slot] = act;
        e_own[s][act][PORT_SLOTS * port + slot] = 1'b1;
      end
    end
    done_v[h][s] = xdone >= 0 && e_dv[s][xdone];
    done_tag[h][s] = (xdone >= 0) ? e_dst[s][xdone] : '0;
    if (xdone >= 0) e_valid[s][xdone] = 1'b0;

    // ALLOCATION
    begin
      int hl = (m - 2) % HIST;
      for (int i = 0; i < lane_n[hl][s]; i++) begin
        lane_t l = lane_h[hl][s][i];
        int e = -1;
        for (int f = entries - 1; f >= 0; f--) begin
          if (!e_valid[s][f]) e = f;
        end
        if (e < 0) begin
          err($sformatf("slice %0d has no free entry for uid %0d", s, uid_of(l.payload)));
          break;
        end
        e_valid[s][e] = 1'b1;
        e_seq[s][e] = next_seq++;
        e_cls[s][e] = l.cls;
        e_dv[s][e] = l.dst_valid;
        e_dst[s][e] = l.dst;
        e_lat[s][e] = l.lat;
        e_pay[s][e] = l.payload;
        e_src[s][e][0] = l.src0;
        e_src[s][e][1] = l.src1;
        e_picked[s][e] = 1'b0;
        e_missed[s][e] = 1'b0;
        e_replay[s][e] = 1'b0;
        e_slot[s][e] = -1;
        e_own[s][e] = '0;
        e_elig[s][e] = -1;
        for (int j = 0; j < 2; j++) begin
          e_woken[s][e][j] = (j == 0) ? l.ready0 : l.ready1;
          e_count[s][e][j] = 0;
          e_vec[s][e][j] = '0;
          e_poison[s][e][j] = 0;
          e_fresh[s][e][j] = 1'b0;
          wake(s, e, j);
        end
      end
    end

    // HIT
    for (int e = 0; e < entries; e++) begin
      if (!e_valid[s][e]) continue;
      e_vec[s][e][0] &= ~hit;
      e_vec[s][e][1] &= ~hit;
      e_own[s][e] &= ~hit;
    end
    if (load_slice) begin
      for (int k = 0; k < PORT_SLOTS; k++) begin
        if (hit[PORT_SLOTS * port + k]) slot_owner[port][k] = -1;
      end
    end

    // MISS
    for (int e = 0; e < entries; e++) begin
      bit cancel = 1'b0;
      if (!e_valid[s][e]) continue;
      for (int j = 0; j < 2; j++) begin
        if ((e_vec[s][e][j] & miss) != '0) begin
          e_woken[s][e][j] = 1'b0;
          e_count[s][e][j] = 0;
          e_vec[s][e][j] = '0;
          e_poison[s][e][j] = 1;
          cancel = 1'b1;
        end
      end
      if (cancel && e_picked[s][e]) begin
        e_picked[s][e] = 1'b0;
        e_elig[s][e] = -1;
      end
    end
    if (load_slice) begin
      for (int k = 0; k < PORT_SLOTS; k++) begin
        int l;
        if (!miss[PORT_SLOTS * port + k] || slot_owner[port][k] < 0) continue;
        l = slot_owner[port][k];
        slot_owner[port][k] = -1;
        e_own[s][l][PORT_SLOTS * port + k] = 1'b0;
        if (e_picked[s][l] && e_slot[s][l] == k) begin
          e_picked[s][l] = 1'b0;
          e_elig[s][l] = -1;
          e_missed[s][l] = 1'b1;
          e_miss_id[s][l] = miss_id_h[h][port];
          if (filled_h[h][port]) begin
            e_missed[s][l] = 1'b0;
            e_replay[s][l] = 1'b1;
          end
        end
      end
    end

    // FILL
    if (fill_h[h]) begin
      for (int e = 0; e < entries; e++) begin
        if (e_valid[s][e] && e_missed[s][e] && e_miss_id[s][e] == fill_id_h[h]) begin
          e_missed[s][e] = 1'b0;
          e_replay[s][e] = 1'b1;
        end
      end
    end
  endfunction

  // ONE STEP OF ALL SLICES
  // Step m is the slices' cycle m, whose picks reach iss_ in m+2.
  function automatic void step(int m);
    int   h = m % HIST;
    in_t  report = in_at(m - 2);
    out_t issued = out_at(m - 6);
    vec_t hit = '0;
    vec_t miss = '0;

    // VERDICTS APPLIED AT THE END OF THIS STEP
    for (int p = 0; p < 2; p++) begin
      int slot;
      miss_id_h[h][p] = report.ld_miss_id[3*p +: 3];
      filled_h[h][p] = 1'b0;
      if (issued.iss_valid[4+p] !== 1'b1) continue;
      slot = int'(issued.iss_slot[4*p +: 4]);
      if (slot >= PORT_SLOTS) continue;
      if (report.ld_valid[p] && !report.ld_hit[p]) begin
        miss[PORT_SLOTS * p + slot] = 1'b1;
        filled_h[h][p] = report.fill_valid && report.fill_id == report.ld_miss_id[3*p +: 3];
      end else begin
        hit[PORT_SLOTS * p + slot] = 1'b1;
      end
    end
    hit_h[h] = hit;
    miss_h[h] = miss;
    fill_h[h] = report.fill_valid;
    fill_id_h[h] = report.fill_id;

    steer(m - 2);

    // Remote picks of m-3 have passed bc_out_, the relay and bc_in_
    for (int k = 0; k < SLICES; k++) begin
      int hp = (m - 3) % HIST;
      vec_t late_miss = miss_h[(m - 2) % HIST] | miss_h[(m - 1) % HIST];
      vec_t late_hit = hit_h[(m - 2) % HIST] | hit_h[(m - 1) % HIST];
      if (m - 3 < start) begin
        w_rem_v[k] = 1'b0;
        w_done_v[k] = 1'b0;
        continue;
      end
      w_rem_v[k] = pick_v[hp][k] && ((pick_vec[hp][k] & late_miss) == '0);
      w_rem_tag[k] = pick_tag[hp][k];
      w_rem_lat[k] = pick_lat[hp][k];
      w_rem_vec[k] = pick_vec[hp][k] & ~late_hit;
      w_done_v[k] = done_v[hp][k];
      w_done_tag[k] = done_tag[hp][k];
    end
    w_hit = hit;
    w_miss = miss;

    for (int c = 0; c < 4; c++) completions[c] = 0;
    for (int s = 0; s < SLICES; s++) slice_step(s, m);

    // One credit for every completion, with or without a destination
    begin
      out_t o = out_at(m + 2);
      for (int c = 0; c < 4; c++) begin
        logic [7:0] returned = o.credits[8*c +: 8];
        if (returned !== 8'(completions[c]))
          err($sformatf("port class %0d returns %0d credits in %0d for %0d completions", c, returned, m + 2, completions[c]));
      end
    end
    last_step = m;
  endfunction

  // OCCUPANCY READS
  // True when some step in [first, last] held exactly this occupancy
  function automatic bit occ_seen(int s, int used, int poisoned, int first, int last);
    if (!active) return 1'b1;
    if (first < start) first = start;
    if (last > last_step) last = last_step;
    if (first < last - HIST + 2) first = last - HIST + 2;
    for (int m = first; m <= last; m++) begin
      int h = m % HIST;
      if (used_h[h][s] == used && poisoned >= pmin_h[h][s] && poisoned <= pmax_h[h][s]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string occupancy_summary();
    string text = "";
    for (int s = 0; s < SLICES; s++) text = {text, $sformatf(" %0d/%0d", used_max[s], poison_max[s])};
    return text;
  endfunction

  // SAMPLING
  // Inputs are stable at the rising edge and outputs at the falling edge, so neither races the bench's drivers.
  always @(posedge clk_core) begin
    in_t d;
    d.valid = disp_valid;
    d.cls = disp_class;
    d.dst_valid = disp_dst_valid;
    d.dst = disp_dst;
    d.src0 = disp_src0;
    d.src1 = disp_src1;
    d.ready0 = disp_src0_ready;
    d.ready1 = disp_src1_ready;
    d.payload = disp_payload;
    d.lat_table = lat_table;
    d.ld_valid = ld_valid;
    d.ld_hit = ld_hit;
    d.ld_miss_id = ld_miss_id;
    d.fill_valid = ld_fill_valid;
    d.fill_id = ld_fill_id;
    in_h[now % HIST] = d;

    if (!run || rst_core_n !== 1'b1 || scan_mode !== 1'b0) begin
      active = 1'b0;
    end else if (!active) begin
      active = 1'b1;
      model_reset(now);
    end
  end

  always @(negedge clk_core) begin
    out_t o;
    now++;
    o.iss_valid = iss_valid;
    o.iss_class = iss_class;
    o.iss_dst_valid = iss_dst_valid;
    o.iss_dst = iss_dst;
    o.iss_src0 = iss_src0;
    o.iss_src1 = iss_src1;
    o.iss_payload = iss_payload;
    o.iss_vec = iss_vec;
    o.iss_slot = iss_slot;
    o.done_valid = disp_done_valid;
    o.done_tag = disp_done_tag;
    o.credits = {disp_credit_complex, disp_credit_store, disp_credit_load, disp_credit_alu};
    out_h[now % HIST] = o;
    if (active) begin
      while (next_step <= now - 2) begin
        step(next_step);
        next_step++;
      end
    end
  end

endmodule
