-- SIZES
const
  OPS:        6;
  ENTRIES:    2;    -- per slice
  SLOTS:      2;    -- of the one load port
  MISSIDS:    2;
  LANES:      2;
  NONE:       OPS;
  HIT:        MISSIDS;  -- report choice for a hit
  NOFILL:     MISSIDS;
  LAT_ALU:    1;
  LAT_REPLAY: 9;
  REPORT_AGE: 6;    -- a load picked in P is reported on ld_ in P+6

  -- Set to a fault number to break one rule on purpose (0 is the design).
  FAULT:      0;

type
  OpId:    0..OPS-1;
  OpRef:   0..OPS;
  Slice:   0..1;    -- 0 ALU, 1 LOAD
  Entry:   0..ENTRIES-1;
  EntryRef: 0..ENTRIES;
  Slot:    0..SLOTS-1;
  MissId:  0..MISSIDS-1;
  SrcIdx:  0..1;
  Lane:    0..LANES-1;
  Count:   0..8;
  Lat:     1..9;
  Since:   0..9;
  LoadLat: 4..8;
  Credit:  0..ENTRIES;
  Stage:   1..REPORT_AGE;
  Vec:     array [Slot] of boolean;
  Phase:   enum { IDLE, LIVE, COMPLETED, RETIRED };

  Source: record
    woken:     boolean;
    poison:    boolean;
    count:     Count;
    vec:       Vec;
    prodValid: boolean;  -- producer index found at allocation
    prod:      Entry;
  end;

  EntryState: record
    valid:    boolean;
    op:       OpId;
    src:      array [SrcIdx] of Source;
    picked:   boolean;
    timer:    Count;
    missed:   boolean;
    missid:   MissId;
    replayed: boolean;
    ownbit:   boolean;
    slot:     Slot;
    older:    array [Entry] of boolean;  -- age matrix row, true where this entry is the older
  end;

  SliceState: array [Entry] of EntryState;

  Broadcast: record
    valid: boolean;
    op:    OpId;
    lat:   Lat;
    vec:   Vec;
  end;

  Completion: record
    valid: boolean;
    op:    OpId;
  end;

  DispatchLane: record
    valid: boolean;
    op:    OpId;
    ready: array [SrcIdx] of boolean;
  end;

  LoadIssue: record
    valid: boolean;
    slot:  Slot;
  end;

  LoadReport: record
    valid:     boolean;
    slot:      Slot;
    hit:       boolean;
    id:        MissId;
    fillValid: boolean;
    fillId:    MissId;
  end;

  FillState: record
    valid: boolean;
    id:    MissId;
  end;

  VerdictState: record
    valid:  boolean;
    slot:   Slot;
    hit:    boolean;
    id:     MissId;
    filled: boolean;
  end;

  Ghost: record
    issued: boolean;
    bad:    boolean;
    pend:   Vec;
    lat:    Lat;
    since:  Since;
  end;

  Broadcasts:  array [Slice] of Broadcast;
  Completions: array [Slice] of Completion;
  Lanes:       array [Lane] of DispatchLane;

var
  entry:     array [Slice] of SliceState;
  slotHeld:  array [Slot] of boolean;
  bcOut:     Broadcasts;   -- slice output register
  relay:     Broadcasts;   -- spine relay register
  bcIn:      Broadcasts;   -- input register of the other slice, by producing slice
  doneOut:   Completions;
  relayDone: Completions;  -- every completion, for the credits (disp_done_ shows those with a destination)
  relayPrev: Completions;  -- last cycle's, held by the steering stage
  doneIn:    Completions;  -- completions with a destination
  steer:     Lanes;        -- disp_ register, steering stage
  bus:       Lanes;        -- dsp_ register of the top
  lanes:     Lanes;        -- dispatch register of the slice, written into entries at the end of the cycle
  issued:    array [Stage] of LoadIssue;
  ldReg:     LoadReport;
  verReg:    VerdictState;
  fillReg:   FillState;    -- second fill register, drives fill_
  pipeBusy:  array [MissId] of boolean;  -- load pipe owes a fill
  credits:   array [Slice] of Credit;
  nextOp:    OpRef;
  phase:     array [OpId] of Phase;
  ghost:     array [OpId] of Ghost;
  loadLat:   LoadLat;  -- from the latency table, fixed for a run

-- PROGRAM
-- Op 1 is a branch without a destination. Rename leaves op 0's tag in its
-- destination field, and op 0 is still in flight while op 1 is picked and completes.
function isLoad(o: OpId): boolean;
begin
  return o = 0 | o = 4;
end;

function hasDst(o: OpId): boolean;
begin
  return o != 1;
end;

function sliceOf(o: OpId): Slice;
begin
  if isLoad(o) then return 1; endif;
  return 0;
end;

function producer(o: OpId; i: SrcIdx): OpRef;
begin
  if o = 2 & i = 0 then return 0; endif;
  if o = 3 & i = 0 then return 2; endif;
  if o = 4 & i = 0 then return 3; endif;
  if o = 5 & i = 0 then return 4; endif;
  if o = 5 & i = 1 then return 2; endif;
  return NONE;
end;

-- Tags are the producers' op numbers.
function tagOf(o: OpId): OpId;
begin
  if o = 1 then return 0; endif;
  return o;
end;

function baseLat(o: OpId): Lat;
begin
  if isLoad(o) then return loadLat; endif;
  return LAT_ALU;
end;

function producerRetired(o: OpId; i: SrcIdx): boolean;
var p: OpRef;
begin
  p := producer(o, i);
  if p = NONE then return true; endif;
  return phase[p] = RETIRED;
end;

-- A destination tag is matched only while its valid bit is set.
function names(o: OpId; i: SrcIdx; p: OpId): boolean;
begin
  if producer(o, i) = NONE then return false; endif;
  return (hasDst(p) | FAULT = 7) & producer(o, i) = tagOf(p);
end;

-- HELPERS
procedure clearVec(var v: Vec);
begin
  for s: Slot do v[s] := false; endfor;
end;

function emptyVec(v: Vec): boolean;
begin
  return forall s: Slot do !v[s] endforall;
end;

function ownSlot(x: EntryState; s: Slot): boolean;
begin
  if !x.ownbit then return false; endif;
  return x.slot = s;
end;

function entryHas(x: EntryState; s: Slot): boolean;
begin
  return ownSlot(x, s) | x.src[0].vec[s] | x.src[1].vec[s];
end;

function entryEmpty(x: EntryState): boolean;
begin
  return forall s: Slot do !entryHas(x, s) endforall;
end;

function requests(x: EntryState): boolean;
begin
  if !x.valid then return false; endif;
  if x.picked | x.missed then return false; endif;
  if !(x.src[0].woken & x.src[1].woken) then return false; endif;
  if x.src[0].count != 0 | x.src[1].count != 0 then return false; endif;
  if isLoad(x.op) then
    return exists s: Slot do !slotHeld[s] endexists;
  endif;
  return true;
end;

function completes(x: EntryState): boolean;
begin
  if !x.valid then return false; endif;
  if !x.picked then return false; endif;
  return x.timer = 0 & entryEmpty(x);
end;

procedure freeEntry(var x: EntryState);
begin
  undefine x;
  x.valid := false;
end;

procedure dropBroadcast(var b: Broadcast);
begin
  undefine b;
  b.valid := false;
end;

procedure resetSource(var x: Source);
begin
  x.woken := false;
  x.poison := true;
  x.count := 0;
  clearVec(x.vec);
end;

procedure readySource(var x: Source);
begin
  x.woken := true;
  x.poison := false;
  x.count := 0;
  clearVec(x.vec);
end;

procedure unpick(var x: EntryState);
begin
  x.picked := false;
  undefine x.timer;
  x.ownbit := false;
  undefine x.slot;
end;

procedure wakeSource(var x: Source; b: Broadcast; count: Count);
begin
  x.woken := true;
  x.poison := false;
  x.count := count;
  x.vec := b.vec;
end;

-- Only a source that is not woken compares, as in the slice. The grant of the
-- entry named by a producer index counts only while that entry is the older.
procedure wakeLocal(var x: EntryState; grant: EntryRef; grantOlder: boolean; b: Broadcast);
begin
  if x.valid & b.valid & grantOlder then
    for i: SrcIdx do
      if !x.src[i].woken & x.src[i].prodValid then
        if x.src[i].prod = grant then
          wakeSource(x.src[i], b, b.lat - 1);
        endif;
      endif;
    endfor;
  endif;
end;

procedure wakeRemote(var x: EntryState; b: Broadcast);
begin
  if x.valid & b.valid then
    for i: SrcIdx do
      if !x.src[i].woken & names(x.op, i, b.op) then
        if b.lat > 4 then wakeSource(x.src[i], b, b.lat - 4); else wakeSource(x.src[i], b, 0); endif;
      endif;
    endfor;
  endif;
end;

procedure wakeDone(var x: EntryState; c: Completion);
begin
  if x.valid & c.valid then
    for i: SrcIdx do
      if names(x.op, i, c.op) then
        if x.src[i].woken then
          if x.src[i].count != 0 | !emptyVec(x.src[i].vec) then
            error "a completion finds its consumer woken but not ready";
          endif;
        else
          readySource(x.src[i]);
        endif;
      endif;
    endfor;
  endif;
end;

procedure verdictOnBroadcast(var b: Broadcast; v: VerdictState);
begin
  if v.valid & b.valid then
    if b.vec[v.slot] then
      if v.hit then
        b.vec[v.slot] := false;
      else
        dropBroadcast(b);
      endif;
    endif;
  endif;
end;

procedure verdictOnEntry(var x: EntryState; v: VerdictState; filled: boolean);
var cancelled: boolean;
begin
  if x.valid & v.valid then
    if v.hit then
      for i: SrcIdx do x.src[i].vec[v.slot] := false; endfor;
      if ownSlot(x, v.slot) then
        x.ownbit := false;
        undefine x.slot;
      endif;
    else
      cancelled := false;
      for i: SrcIdx do
        if x.src[i].vec[v.slot] then
          resetSource(x.src[i]);
          cancelled := true;
        endif;
      endfor;
      if ownSlot(x, v.slot) & !cancelled then
        unpick(x);
        if filled then
          x.replayed := true;
        else
          x.missed := true;
          x.missid := v.id;
        endif;
      elsif cancelled & x.picked then
        unpick(x);
      endif;
    endif;
  endif;
end;

procedure fillEntry(var x: EntryState; f: FillState);
begin
  if x.valid & f.valid & x.missed then
    if x.missid = f.id then
      x.missed := false;
      undefine x.missid;
      x.replayed := true;
    endif;
  endif;
end;

procedure normalize(var x: SliceState);
begin
  for e: Entry do
    if x[e].valid then
      for f: Entry do
        if f = e | !x[f].valid then undefine x[e].older[f]; endif;
      endfor;
      for i: SrcIdx do
        if !x[e].src[i].prodValid then undefine x[e].src[i].prod; endif;
      endfor;
    endif;
  endfor;
end;

procedure clearLane(var l: DispatchLane);
begin
  undefine l;
  l.valid := false;
end;

procedure clearCompletion(var c: Completion);
begin
  undefine c;
  c.valid := false;
end;

function dispatchFits(d: 0..LANES): boolean;
var need: array [Slice] of 0..LANES;
begin
  if nextOp + d > OPS then return false; endif;
  need[0] := 0;
  need[1] := 0;
  for k: 0..LANES-1 do
    if k < d then
      need[sliceOf(nextOp + k)] := need[sliceOf(nextOp + k)] + 1;
    endif;
  endfor;
  return need[0] <= credits[0] & need[1] <= credits[1];
end;

function held(c: Slice): 0..5 * ENTRIES;
var n: 0..5 * ENTRIES;
begin
  n := 0;
  for l: Lane do
    if steer[l].valid then
      if sliceOf(steer[l].op) = c then n := n + 1; endif;
    endif;
    if bus[l].valid then
      if sliceOf(bus[l].op) = c then n := n + 1; endif;
    endif;
    if lanes[l].valid then
      if sliceOf(lanes[l].op) = c then n := n + 1; endif;
    endif;
  endfor;
  for e: Entry do
    if entry[c][e].valid then n := n + 1; endif;
  endfor;
  if doneOut[c].valid then n := n + 1; endif;
  if relayDone[c].valid then n := n + 1; endif;
  return n;
end;

procedure restart();
begin
  for s: Slice do
    for e: Entry do freeEntry(entry[s][e]); endfor;
    dropBroadcast(bcOut[s]);
    dropBroadcast(relay[s]);
    dropBroadcast(bcIn[s]);
    clearCompletion(doneOut[s]);
    clearCompletion(relayDone[s]);
    clearCompletion(relayPrev[s]);
    clearCompletion(doneIn[s]);
    credits[s] := ENTRIES;
  endfor;
  for l: Lane do
    clearLane(steer[l]);
    clearLane(bus[l]);
    clearLane(lanes[l]);
  endfor;
  for k: Stage do
    undefine issued[k];  issued[k].valid := false;
  endfor;
  for s: Slot do slotHeld[s] := false; endfor;
  undefine ldReg;    ldReg.valid := false;  ldReg.fillValid := false;
  undefine verReg;   verReg.valid := false;
  undefine fillReg;  fillReg.valid := false;
  for m: MissId do pipeBusy[m] := false; endfor;
  nextOp := 0;
  for o: OpId do
    phase[o] := IDLE;
    undefine ghost[o];
  endfor;
end;

ruleset l: LoadLat do
  startstate "reset"
  begin
    loadLat := l;
    restart();
  end;
endruleset;

-- CLOCK
-- d lanes are sent by rename, r is the load pipe's report (an identifier or HIT),
-- f the fill on ld_fill_ (an identifier or NOFILL).
ruleset d: 0..LANES; r: 0..MISSIDS; f: 0..MISSIDS do
  rule "clock"
    dispatchFits(d)
    & (!issued[REPORT_AGE].valid -> r = HIT)
    & (r != HIT -> !pipeBusy[r])
    & (f != NOFILL -> (pipeBusy[f] | f = r))
  ==>
  var
    ne:        array [Slice] of SliceState;
    pick:      Broadcasts;   -- winner's broadcast, before the destination and verdict checks
    local:     Broadcasts;   -- the same as seen by its own slice's sources
    remote:    Broadcasts;   -- bcIn as seen by the sources
    grant:     array [Slice] of EntryRef;
    done:      Completions;
    nRelay:    Broadcasts;
    nBcIn:     Broadcasts;
    nBcOut:    Broadcasts;
    nSlot:     array [Slot] of boolean;
    nIssued:   LoadIssue;
    laneEntry: array [Lane] of EntryRef;
    win:       EntryRef;
    fin:       EntryRef;
    free:      EntryRef;
    found:     0..ENTRIES + LANES;
    cs:        Slice;
    p:         OpRef;
    o:         OpId;
    s:         Slot;
    v:         VerdictState;
    filled:    boolean;
    grantOlder: boolean;
    nLanes:    Lanes;
    nBus:      Lanes;
    nReport:   LoadReport;
    nVerdict:  VerdictState;
  begin
    ne := entry;
    nSlot := slotHeld;
    undefine nIssued;
    nIssued.valid := false;
    v := verReg;

    -- COMPLETION
    for c: Slice do
      clearCompletion(done[c]);
      fin := ENTRIES;
      for e: Entry do
        if completes(entry[c][e]) then
          if fin = ENTRIES then
            fin := e;
          elsif entry[c][e].older[fin] then
            fin := e;
          endif;
        endif;
      endfor;
      if fin != ENTRIES then
        o := entry[c][fin].op;
        if ghost[o].bad then error "completed on a missed value"; endif;
        if !emptyVec(ghost[o].pend) then error "completed while a slot of its value is unresolved"; endif;
        done[c].valid := true;
        done[c].op := o;
        phase[o] := COMPLETED;
        undefine ghost[o];
        freeEntry(ne[c][fin]);
      endif;
    endfor;

    -- SELECT AND PICK
    for c: Slice do
      dropBroadcast(pick[c]);
      win := ENTRIES;
      for e: Entry do
        if requests(entry[c][e]) then
          if win = ENTRIES then
            win := e;
          elsif entry[c][e].older[win] then
            win := e;
          endif;
        endif;
      endfor;
      grant[c] := win;
      if win != ENTRIES then
        o := entry[c][win].op;
        for e: Entry do
          if e != win & requests(entry[c][e]) then
            if entry[c][e].op < o then error "an older ready entry was passed over"; endif;
          endif;
        endfor;

        pick[c].valid := true;
        pick[c].op := o;
        if entry[c][win].replayed then pick[c].lat := LAT_REPLAY; else pick[c].lat := baseLat(o); endif;
        for t: Slot do
          pick[c].vec[t] := entry[c][win].src[0].vec[t] | entry[c][win].src[1].vec[t];
        endfor;
        ne[c][win].picked := true;
        ne[c][win].timer := pick[c].lat - 1;

        -- ghost value of this issue
        ghost[o].bad := false;
        clearVec(ghost[o].pend);
        for i: SrcIdx do
          p := producer(o, i);
          if p != NONE then
            if phase[p] = LIVE then
              if isundefined(ghost[p].issued) then error "picked before its producer was allocated"; endif;
              if !ghost[p].issued then error "picked before its producer was issued"; endif;
              if ghost[p].since < ghost[p].lat then error "picked before its producer's result"; endif;
              if ghost[p].bad then ghost[o].bad := true; endif;
              for t: Slot do
                if ghost[p].pend[t] then ghost[o].pend[t] := true; endif;
              endfor;
            endif;
          endif;
        endfor;
        ghost[o].issued := true;
        ghost[o].lat := pick[c].lat;
        ghost[o].since := 0;

        if isLoad(o) then
          s := 0;
          while slotHeld[s] do s := s + 1; endwhile;
          nSlot[s] := true;
          ne[c][win].ownbit := FAULT != 1;
          ne[c][win].slot := s;
          pick[c].vec[s] := true;
          ghost[o].pend[s] := true;
          nIssued.valid := true;
          nIssued.slot := s;
        endif;
      endif;
    endfor;

    -- COUNTDOWNS
    for c: Slice do
      for e: Entry do
        if ne[c][e].valid then
          for i: SrcIdx do
            if ne[c][e].src[i].woken & ne[c][e].src[i].count > 0 then
              ne[c][e].src[i].count := ne[c][e].src[i].count - 1;
            endif;
          endfor;
          if entry[c][e].picked & ne[c][e].picked & ne[c][e].timer > 0 then
            ne[c][e].timer := ne[c][e].timer - 1;
          endif;
        endif;
      endfor;
    endfor;

    -- ALLOCATION
    -- Each not-ready source of a lane looks for its producer among the valid
    -- entries and the older lanes of its group, and keeps its entry index.
    for l: Lane do
      laneEntry[l] := ENTRIES;
      if lanes[l].valid then
        o := lanes[l].op;
        cs := sliceOf(o);
        free := ENTRIES;
        for e: Entry do
          if free = ENTRIES & !entry[cs][e].valid & !ne[cs][e].valid then free := e; endif;
        endfor;
        if free = ENTRIES then error "lane written into a full slice"; endif;
        laneEntry[l] := free;
        ne[cs][free].valid := true;
        ne[cs][free].op := o;
        for i: SrcIdx do
          ne[cs][free].src[i].woken := lanes[l].ready[i];
          ne[cs][free].src[i].poison := false;
          ne[cs][free].src[i].count := 0;
          clearVec(ne[cs][free].src[i].vec);
          ne[cs][free].src[i].prodValid := false;
          undefine ne[cs][free].src[i].prod;
          if !lanes[l].ready[i] then
            found := 0;
            for e: Entry do
              if entry[cs][e].valid then
                if producer(o, i) = tagOf(entry[cs][e].op) & (hasDst(entry[cs][e].op) | FAULT = 8) then
                  ne[cs][free].src[i].prodValid := true;
                  ne[cs][free].src[i].prod := e;
                  found := found + 1;
                endif;
              endif;
            endfor;
            for k: Lane do
              if k < l & lanes[k].valid then
                if sliceOf(lanes[k].op) = cs & producer(o, i) = tagOf(lanes[k].op)
                   & (hasDst(lanes[k].op) | FAULT = 8) then
                  ne[cs][free].src[i].prodValid := true;
                  ne[cs][free].src[i].prod := laneEntry[k];
                  found := found + 1;
                endif;
              endif;
            endfor;
            if found > 1 then error "two producers match one source"; endif;
          endif;
        endfor;
        ne[cs][free].picked := false;
        ne[cs][free].missed := false;
        ne[cs][free].replayed := false;
        ne[cs][free].ownbit := false;
        for e: Entry do
          if e != free & ne[cs][e].valid then
            if FAULT = 6 & l > 0 & lanes[0].valid then
              -- lanes of one cycle written youngest first
              ne[cs][e].older[free] := false;
              ne[cs][free].older[e] := true;
            else
              ne[cs][e].older[free] := true;
              ne[cs][free].older[e] := false;
            endif;
          endif;
        endfor;
        phase[o] := LIVE;
        ghost[o].issued := false;
        ghost[o].bad := false;
        clearVec(ghost[o].pend);
      endif;
    endfor;

    -- WAKEUP
    -- A pick or broadcast that meets a miss at this edge wakes nobody, and a
    -- hit clears its slot in the vector that the sources take. A completion
    -- comes first, then a local pick, then a remote one.
    for c: Slice do
      local[c] := pick[c];
      remote[c] := bcIn[c];
      if FAULT != 5 then
        verdictOnBroadcast(local[c], v);
        verdictOnBroadcast(remote[c], v);
      endif;
    endfor;
    if FAULT = 5 then
      for c: Slice do
        for e: Entry do verdictOnEntry(ne[c][e], v, v.filled); endfor;
      endfor;
    endif;
    for c: Slice do
      for e: Entry do
        grantOlder := false;
        if grant[c] != ENTRIES & e != grant[c] then
          if ne[c][e].valid then grantOlder := ne[c][grant[c]].older[e]; endif;
        endif;
        -- FAULT 9: a lane in its write cycle misses the completions of that cycle
        if FAULT != 9 | entry[c][e].valid then
          for k: Slice do wakeDone(ne[c][e], doneIn[k]); endfor;
        endif;
        wakeLocal(ne[c][e], grant[c], grantOlder, local[c]);
        wakeRemote(ne[c][e], remote[1 - c]);
      endfor;
    endfor;

    -- FILL
    -- A fill re-arms only a load that was missed before this edge, as in the
    -- slice, so a fill at the verdict's edge needs the merge below.
    for c: Slice do
      for e: Entry do fillEntry(ne[c][e], fillReg); endfor;
    endfor;

    -- VERDICT
    -- The slice also folds in a fill that reaches it at the verdict's edge,
    -- which is the fill of the report's own cycle.
    if v.valid then
      filled := false;
      if !v.hit & FAULT != 4 then
        filled := v.filled | (fillReg.valid & fillReg.id = v.id);
      endif;
      if FAULT != 5 then
        for c: Slice do
          for e: Entry do verdictOnEntry(ne[c][e], v, filled); endfor;
        endfor;
      endif;
      for x: OpId do
        if phase[x] = LIVE & !isundefined(ghost[x].issued) then
          if ghost[x].pend[v.slot] then
            if v.hit then
              ghost[x].pend[v.slot] := false;
            else
              ghost[x].bad := true;
              clearVec(ghost[x].pend);
            endif;
          endif;
        endif;
      endfor;
      nSlot[v.slot] := false;
    endif;
    nRelay := bcOut;
    nBcIn := relay;
    for c: Slice do
      nBcOut[c] := pick[c];
      if pick[c].valid then
        if !hasDst(pick[c].op) then dropBroadcast(nBcOut[c]); endif;
      endif;
      verdictOnBroadcast(nBcOut[c], v);
      if FAULT != 2 then verdictOnBroadcast(nRelay[c], v); endif;
      verdictOnBroadcast(nBcIn[c], v);
    endfor;

    -- TOP: LOAD PIPE AND VERDICTS
    undefine nVerdict;
    nVerdict.valid := ldReg.valid;
    if ldReg.valid then
      nVerdict.slot := ldReg.slot;
      nVerdict.hit := ldReg.hit;
      if !ldReg.hit then
        nVerdict.id := ldReg.id;
        -- A fill in the report's own cycle reaches the slices at the verdict's edge, so the top folds it in.
        nVerdict.filled := FAULT != 4 & ldReg.fillValid & ldReg.fillId = ldReg.id;
      endif;
    endif;
    undefine nReport;
    nReport.valid := issued[REPORT_AGE].valid;
    if nReport.valid then
      nReport.slot := issued[REPORT_AGE].slot;
      nReport.hit := r = HIT;
      if r != HIT then
        nReport.id := r;
        pipeBusy[r] := true;
      endif;
    endif;
    nReport.fillValid := f != NOFILL;
    if f != NOFILL then
      nReport.fillId := f;
      pipeBusy[f] := false;
    endif;
    for k := REPORT_AGE to 2 by -1 do
      issued[k] := issued[k - 1];
    endfor;
    issued[1] := nIssued;

    -- TOP: RENAME, STEERING AND CREDITS
    nLanes := bus;
    nBus := steer;
    for l: Lane do
      if nBus[l].valid then
        for i: SrcIdx do
          if !nBus[l].ready[i] then
            for c: Slice do
              if relayDone[c].valid then
                if names(nBus[l].op, i, relayDone[c].op) then nBus[l].ready[i] := true; endif;
              endif;
              if FAULT != 3 & relayPrev[c].valid then
                if names(nBus[l].op, i, relayPrev[c].op) then nBus[l].ready[i] := true; endif;
              endif;
            endfor;
          endif;
        endfor;
      endif;
    endfor;
    for l: Lane do
      clearLane(steer[l]);
      steer[l].valid := l < d;
      if l < d then
        o := nextOp + l;
        steer[l].op := o;
        for i: SrcIdx do
          steer[l].ready[i] := producerRetired(o, i);
        endfor;
        credits[sliceOf(o)] := credits[sliceOf(o)] - 1;
        phase[o] := LIVE;
      endif;
    endfor;
    nextOp := nextOp + d;

    -- Rename counts a completion at the end of its cycle on the relay.
    for c: Slice do
      if relayDone[c].valid then
        credits[c] := credits[c] + 1;
        phase[relayDone[c].op] := RETIRED;
      endif;
    endfor;

    -- GHOST AGES
    for x: OpId do
      if phase[x] = LIVE then
        if !isundefined(ghost[x].issued) & ghost[x].issued then
          if ghost[x].since < 9 then ghost[x].since := ghost[x].since + 1; endif;
        endif;
      endif;
    endfor;

    -- REGISTER UPDATE
    for c: Slice do normalize(ne[c]); endfor;
    entry := ne;
    slotHeld := nSlot;
    for c: Slice do
      doneIn[c] := relayDone[c];
      if relayDone[c].valid & FAULT != 7 then
        if !hasDst(relayDone[c].op) then clearCompletion(doneIn[c]); endif;
      endif;
    endfor;
    relayPrev := relayDone;
    relayDone := doneOut;
    doneOut := done;
    bcIn := nBcIn;
    relay := nRelay;
    bcOut := nBcOut;
    lanes := nLanes;
    bus := nBus;
    verReg := nVerdict;
    undefine fillReg;
    fillReg.valid := ldReg.fillValid;
    if ldReg.fillValid then fillReg.id := ldReg.fillId; endif;
    ldReg := nReport;
  end;
endruleset;

-- NEXT PROGRAM
rule "restart"
  forall o: OpId do phase[o] = RETIRED endforall
  & forall c: Slice do !doneOut[c].valid & !relayDone[c].valid & !doneIn[c].valid & !relayPrev[c].valid endforall
  & forall c: Slice do !bcOut[c].valid & !relay[c].valid & !bcIn[c].valid endforall
  & forall k: Stage do !issued[k].valid endforall
  & forall m: MissId do !pipeBusy[m] endforall
  & !ldReg.valid & !ldReg.fillValid & !verReg.valid & !fillReg.valid
==>
begin
  restart();
end;

-- PROPERTIES
invariant "a free slot has no bit left"
  forall s: Slot do
    !slotHeld[s] ->
      (forall c: Slice do
        (forall e: Entry do entry[c][e].valid -> !entryHas(entry[c][e], s) endforall)
        & (bcOut[c].valid -> !bcOut[c].vec[s])
        & (relay[c].valid -> !relay[c].vec[s])
        & (bcIn[c].valid -> !bcIn[c].vec[s])
      endforall)
      & (forall o: OpId do phase[o] = LIVE -> (isundefined(ghost[o].pend[s]) | !ghost[o].pend[s]) endforall)
  endforall;

invariant "a miss identifier is held by one load"
  forall a: Entry do forall b: Entry do
    (a != b & entry[1][a].valid & entry[1][b].valid) ->
      !(entry[1][a].missed & entry[1][b].missed & entry[1][a].missid = entry[1][b].missid)
  endforall endforall;

invariant "a held miss identifier is owed a fill"
  forall e: Entry do
    (entry[1][e].valid & entry[1][e].missed) ->
      (pipeBusy[entry[1][e].missid]
       | (ldReg.fillValid & ldReg.fillId = entry[1][e].missid)
       | (fillReg.valid & fillReg.id = entry[1][e].missid))
  endforall;

invariant "credits conserved"
  forall c: Slice do credits[c] + held(c) = ENTRIES endforall;

invariant "no op issued on a missed value"
  forall c: Slice do forall e: Entry do
    (entry[c][e].valid & entry[c][e].picked) -> !ghost[entry[c][e].op].bad
  endforall endforall;

invariant "the vector names every unresolved load"
  forall c: Slice do forall e: Entry do
    (entry[c][e].valid & entry[c][e].picked) ->
      forall s: Slot do ghost[entry[c][e].op].pend[s] -> entryHas(entry[c][e], s) endforall
  endforall endforall;

invariant "an op without a destination is never broadcast"
  forall c: Slice do
    (bcOut[c].valid -> hasDst(bcOut[c].op)) & (relay[c].valid -> hasDst(relay[c].op))
    & (bcIn[c].valid -> hasDst(bcIn[c].op))
  endforall;

liveness "every dispatched op completes"
  forall o: OpId do phase[o] = RETIRED endforall;

-- COVER
cover "a replayed load in flight"
  exists c: Slice do bcOut[c].valid & bcOut[c].lat = LAT_REPLAY endexists;

cover "a fill folded into its verdict"
  verReg.valid & !verReg.hit & verReg.filled;

cover "a fill one cycle after its miss report"
  verReg.valid & !verReg.hit & !verReg.filled & ldReg.fillValid & ldReg.fillId = verReg.id;

cover "a miss while a dependent is in the relay"
  verReg.valid & !verReg.hit & exists c: Slice do relay[c].valid & relay[c].vec[verReg.slot] endexists;

cover "two entries request in one slice"
  exists c: Slice do forall e: Entry do requests(entry[c][e]) endforall endexists;

cover "an op dispatched in the cycle its producer's completion is on disp_done_"
  exists l: Lane do steer[l].valid & exists i: SrcIdx do !steer[l].ready[i]
    & exists c: Slice do relayPrev[c].valid & producer(steer[l].op, i) = relayPrev[c].op endexists endexists endexists;

cover "a producer picked while its consumer is in the slice's dispatch register"
  exists l: Lane do lanes[l].valid & exists i: SrcIdx do !lanes[l].ready[i]
    & exists e: Entry do entry[sliceOf(lanes[l].op)][e].valid & requests(entry[sliceOf(lanes[l].op)][e])
      & producer(lanes[l].op, i) = entry[sliceOf(lanes[l].op)][e].op endexists endexists endexists;

cover "a branch picked while a consumer of its tag waits"
  exists e: Entry do entry[0][e].valid & entry[0][e].op = 1 & requests(entry[0][e])
    & exists f: Entry do entry[0][f].valid & entry[0][f].op = 2 & !entry[0][f].src[0].woken endexists endexists;

cover "a branch's completion reaches the relay while a consumer of its tag waits"
  relayDone[0].valid & relayDone[0].op = 1
  & exists f: Entry do entry[0][f].valid & entry[0][f].op = 2 & !entry[0][f].src[0].woken endexists;
