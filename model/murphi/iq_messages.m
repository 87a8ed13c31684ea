-- SIZES
const
  OPS:     6;
  ENTRIES: 2;     -- per slice
  SLOTS:   2;     -- of the one load port
  MISSIDS: 2;
  NONE:    OPS;   -- no producer

  -- Set to a fault number to break one rule on purpose (0 is the design).
  FAULT:   0;

type
  OpId:    0..OPS-1;
  OpRef:   0..OPS;
  Slice:   0..1;  -- 0 ALU, 1 LOAD
  Slot:    0..SLOTS-1;
  MissId:  0..MISSIDS-1;
  SrcIdx:  0..1;
  Count:   0..ENTRIES;
  Vec:     array [Slot] of boolean;

  -- IDLE not sent, SENT dispatch in flight, DONE completion in flight to rename
  OpState: enum { IDLE, SENT, WAITING, PICKED, MISSED, DONE, RETIRED };
  Verdict: enum { PENDING, HIT, MISS };

  Source: record
    woken:  boolean;
    poison: boolean;
    late:   boolean;  -- woken by a replayed load, waits for its verdict
    vec:    Vec;
  end;

  Op: record
    state:    OpState;
    src:      array [SrcIdx] of Source;
    slot:     Slot;
    ownbit:   boolean;  -- picked load holds its own slot bit
    missid:   MissId;
    replayed: boolean;
    bcValid:  boolean;  -- pick broadcast in flight
    bcVec:    Vec;
    bcLate:   boolean;
    issued:   boolean;  -- ghost: value of the last issue
    bad:      boolean;
    pend:     Vec;
  end;

  SlotState: record
    held:    boolean;
    owner:   OpId;
    verdict: Verdict;   -- PENDING until the load pipe reports
    id:      MissId;
    filled:  boolean;
  end;

var
  op:        array [OpId] of Op;
  slot:      array [Slot] of SlotState;
  credits:   array [Slice] of Count;
  nextOp:    OpRef;
  pipeBusy:  array [MissId] of boolean;  -- load pipe owes a fill
  fillSent:  array [MissId] of boolean;  -- fill in flight
  orphan:    array [MissId] of boolean;  -- verdict found its load cancelled

-- PROGRAM
-- Op 1 is a branch without a destination. Rename leaves op 0's tag in its
-- destination field while op 0 is in flight.
function isLoad(o: OpId): boolean;
begin
  return o = 0 | o = 3;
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
  if o = 4 & i = 1 then return 2; endif;
  if o = 5 & i = 0 then return 4; endif;
  return NONE;
end;

-- Tags are the producers' op numbers.
function tagOf(o: OpId): OpId;
begin
  if o = 1 then return 0; endif;
  return o;
end;

-- A destination tag is matched only while its valid bit is set.
function names(c: OpId; i: SrcIdx; o: OpId): boolean;
begin
  if producer(c, i) = NONE then return false; endif;
  return (hasDst(o) | FAULT = 7) & producer(c, i) = tagOf(o);
end;

-- HELPERS
function inEntry(o: OpId): boolean;
begin
  return op[o].state = WAITING | op[o].state = PICKED | op[o].state = MISSED;
end;

function finished(o: OpId): boolean;
begin
  return op[o].state = DONE | op[o].state = RETIRED;
end;

function producerFinished(o: OpId; i: SrcIdx): boolean;
begin
  return exists q: OpId do finished(q) & names(o, i, q) endexists;
end;

function producerRetired(o: OpId; i: SrcIdx): boolean;
var p: OpRef;
begin
  p := producer(o, i);
  if p = NONE then return true; endif;
  return op[p].state = RETIRED;
end;

function inFlight(c: Slice): Count;
var n: Count;
begin
  n := 0;
  for o: OpId do
    if sliceOf(o) = c & (op[o].state = SENT | op[o].state = DONE) then n := n + 1; endif;
  endfor;
  return n;
end;

function ownSlot(o: OpId; s: Slot): boolean;
begin
  if !op[o].ownbit then return false; endif;
  return op[o].slot = s;
end;

function used(s: Slice): Count;
var n: Count;
begin
  n := 0;
  for o: OpId do
    if sliceOf(o) = s & inEntry(o) then n := n + 1; endif;
  endfor;
  return n;
end;

function vectorHas(o: OpId; s: Slot): boolean;
begin
  if ownSlot(o, s) then return true; endif;
  return op[o].src[0].vec[s] | op[o].src[1].vec[s];
end;

function vectorEmpty(o: OpId): boolean;
begin
  return forall s: Slot do !vectorHas(o, s) endforall;
end;

function lateBlocked(o: OpId): boolean;
begin
  return exists i: SrcIdx do
    op[o].src[i].late & exists s: Slot do op[o].src[i].vec[s] endexists
  endexists;
end;

procedure clearVec(var v: Vec);
begin
  for s: Slot do v[s] := false; endfor;
end;

procedure wakeReady(var x: Source);
begin
  x.woken := true;
  x.poison := false;
  x.late := false;
  clearVec(x.vec);
end;

procedure resetSource(var x: Source);
begin
  x.woken := false;
  x.poison := true;
  x.late := false;
  clearVec(x.vec);
end;

procedure clearOp(o: OpId);
begin
  undefine op[o].src;
  undefine op[o].slot;
  op[o].ownbit := false;
  undefine op[o].missid;
  op[o].replayed := false;
  op[o].bcValid := false;
  undefine op[o].bcVec;
  undefine op[o].bcLate;
  undefine op[o].issued;
  undefine op[o].bad;
  undefine op[o].pend;
end;

procedure freeSlot(s: Slot);
begin
  slot[s].held := false;
  undefine slot[s].owner;
  undefine slot[s].verdict;
  undefine slot[s].id;
  undefine slot[s].filled;
end;

procedure restart();
begin
  for o: OpId do
    op[o].state := IDLE;
    clearOp(o);
  endfor;
  for s: Slot do freeSlot(s); endfor;
  credits[0] := ENTRIES;
  credits[1] := ENTRIES;
  nextOp := 0;
  for m: MissId do
    pipeBusy[m] := false;
    fillSent[m] := false;
    orphan[m] := false;
  endfor;
end;

startstate "reset"
begin
  restart();
end;

-- RENAME
rule "dispatch"
  nextOp < OPS & credits[sliceOf(nextOp)] > 0
==>
var o: OpId;
begin
  o := nextOp;
  credits[sliceOf(o)] := credits[sliceOf(o)] - 1;
  op[o].state := SENT;
  for i: SrcIdx do
    op[o].src[i].poison := false;
    op[o].src[i].late := false;
    clearVec(op[o].src[i].vec);
    -- Rename marks a source ready only once it has seen the completion.
    op[o].src[i].woken := producerRetired(o, i);
  endfor;
  nextOp := nextOp + 1;
end;

ruleset o: OpId do
  rule "rename sees completion"
    op[o].state = DONE
  ==>
  begin
    if FAULT != 5 then
      if credits[sliceOf(o)] = ENTRIES then error "credit returned beyond capacity"; endif;
      credits[sliceOf(o)] := credits[sliceOf(o)] + 1;
    endif;
    op[o].state := RETIRED;
  end;
endruleset;

-- SCHEDULER
ruleset o: OpId do
  rule "allocate"
    op[o].state = SENT
  ==>
  begin
    if used(sliceOf(o)) = ENTRIES then error "dispatch into a full slice"; endif;
    op[o].state := WAITING;
    op[o].issued := false;
    op[o].bad := false;
    clearVec(op[o].pend);
    -- Allocation compares not-ready sources with completions that rename has not yet counted.
    if FAULT != 3 then
      for i: SrcIdx do
        if !op[o].src[i].woken & producerFinished(o, i) then
          wakeReady(op[o].src[i]);
        endif;
      endfor;
    endif;
  end;
endruleset;

ruleset o: OpId; s: Slot do
  rule "pick"
    op[o].state = WAITING
    & op[o].src[0].woken & op[o].src[1].woken
    & !lateBlocked(o)
    & (isLoad(o) -> !slot[s].held)
    & (!isLoad(o) -> s = 0)
  ==>
  var p: OpRef;
  begin
    if op[o].bcValid then error "second broadcast of one op in flight"; endif;
    op[o].state := PICKED;
    if FAULT = 5 & !op[o].issued then
      credits[sliceOf(o)] := credits[sliceOf(o)] + 1;
    endif;

    -- ghost value of this issue
    op[o].bad := false;
    clearVec(op[o].pend);
    for i: SrcIdx do
      p := producer(o, i);
      if p != NONE & !finished(p) then
        if !inEntry(p) then error "picked before its producer was allocated"; endif;
        if !op[p].issued then error "picked before its producer was issued"; endif;
        if op[p].bad then op[o].bad := true; endif;
        for t: Slot do
          if op[p].pend[t] then op[o].pend[t] := true; endif;
        endfor;
      endif;
    endfor;
    op[o].issued := true;

    -- broadcast
    op[o].bcValid := hasDst(o);
    if hasDst(o) then
      for t: Slot do
        op[o].bcVec[t] := op[o].src[0].vec[t] | op[o].src[1].vec[t];
      endfor;
      op[o].bcLate := op[o].replayed;
    endif;

    if isLoad(o) then
      slot[s].held := true;
      slot[s].owner := o;
      slot[s].verdict := PENDING;
      op[o].slot := s;
      op[o].ownbit := FAULT != 1;
      if hasDst(o) then op[o].bcVec[s] := true; endif;
      op[o].pend[s] := true;
    endif;
  end;
endruleset;

ruleset o: OpId do
  rule "broadcast arrives"
    op[o].bcValid
  ==>
  begin
    for c: OpId do
      if op[c].state = WAITING then
        for i: SrcIdx do
          if names(c, i, o) & !op[c].src[i].woken then
            op[c].src[i].woken := true;
            op[c].src[i].poison := false;
            op[c].src[i].vec := op[o].bcVec;
            op[c].src[i].late := op[o].bcLate;
          endif;
        endfor;
      endif;
    endfor;
    op[o].bcValid := false;
    undefine op[o].bcVec;
    undefine op[o].bcLate;
  end;
endruleset;

ruleset o: OpId do
  rule "complete"
    op[o].state = PICKED & vectorEmpty(o)
  ==>
  begin
    if op[o].bad then error "completed on a missed value"; endif;
    if exists t: Slot do op[o].pend[t] endexists then
      error "completed while a slot of its value is unresolved";
    endif;
    for c: OpId do
      if inEntry(c) then
        for i: SrcIdx do
          if names(c, i, o) then wakeReady(op[c].src[i]); endif;
        endfor;
      endif;
    endfor;
    op[o].state := DONE;
    clearOp(o);
  end;
endruleset;

-- LOAD PIPE
ruleset s: Slot do
  rule "report hit"
    slot[s].held & slot[s].verdict = PENDING
  ==>
  begin
    slot[s].verdict := HIT;
  end;
endruleset;

ruleset s: Slot; m: MissId do
  rule "report miss"
    slot[s].held & slot[s].verdict = PENDING
    & (!pipeBusy[m] | FAULT = 6)
  ==>
  begin
    slot[s].verdict := MISS;
    slot[s].id := m;
    slot[s].filled := false;
    pipeBusy[m] := true;
  end;
endruleset;

ruleset m: MissId do
  rule "send fill"
    pipeBusy[m] & !fillSent[m]
  ==>
  begin
    fillSent[m] := true;
  end;
endruleset;

-- VERDICTS AND FILLS
ruleset s: Slot do
  rule "apply hit"
    slot[s].held & slot[s].verdict = HIT
  ==>
  begin
    for o: OpId do
      if inEntry(o) then
        for i: SrcIdx do op[o].src[i].vec[s] := false; endfor;
        op[o].pend[s] := false;
        if ownSlot(o, s) then
          op[o].ownbit := false;
          undefine op[o].slot;
        endif;
      endif;
      if op[o].bcValid then op[o].bcVec[s] := false; endif;
    endfor;
    freeSlot(s);
  end;
endruleset;

ruleset s: Slot do
  rule "apply miss"
    slot[s].held & slot[s].verdict = MISS
  ==>
  var owner: OpId;
  var cancelled: boolean;
  begin
    owner := slot[s].owner;

    -- the missed load keeps its entry
    if op[owner].state = PICKED & ownSlot(owner, s) then
      op[owner].ownbit := false;
      undefine op[owner].slot;
      if slot[s].filled then
        op[owner].state := WAITING;
        op[owner].replayed := true;
      else
        op[owner].state := MISSED;
        op[owner].missid := slot[s].id;
      endif;
    elsif !slot[s].filled then
      orphan[slot[s].id] := true;
    endif;

    -- cancel dependents
    for o: OpId do
      if inEntry(o) then
        cancelled := false;
        for i: SrcIdx do
          if op[o].src[i].vec[s] then
            resetSource(op[o].src[i]);
            cancelled := true;
          endif;
        endfor;
        if cancelled & op[o].state = PICKED then
          op[o].state := WAITING;
          if op[o].ownbit then
            op[o].ownbit := false;
            undefine op[o].slot;
          endif;
        endif;
        if op[o].pend[s] then
          op[o].bad := true;
          clearVec(op[o].pend);
        endif;
      endif;
      if FAULT != 2 & op[o].bcValid then
        if op[o].bcVec[s] then
          op[o].bcValid := false;
          undefine op[o].bcVec;
          undefine op[o].bcLate;
        endif;
      endif;
    endfor;
    freeSlot(s);
  end;
endruleset;

ruleset m: MissId do
  rule "fill arrives"
    fillSent[m]
  ==>
  var merged: boolean;
  begin
    merged := false;
    if exists o: OpId do op[o].state = MISSED & op[o].missid = m endexists then
      for o: OpId do
        if op[o].state = MISSED & op[o].missid = m then
          op[o].state := WAITING;
          op[o].replayed := true;
          undefine op[o].missid;
        endif;
      endfor;
    elsif orphan[m] then
      orphan[m] := false;
    else
      -- The top folds a fill into the verdict that names it while that verdict is on its way.
      if FAULT != 4 then
        for s: Slot do
          if !merged & slot[s].held & slot[s].verdict = MISS & slot[s].id = m & !slot[s].filled then
            slot[s].filled := true;
            merged := true;
          endif;
        endfor;
      endif;
      if !merged then error "fill names no missed load"; endif;
    endif;
    fillSent[m] := false;
    pipeBusy[m] := false;
  end;
endruleset;

-- NEXT PROGRAM
rule "restart"
  forall o: OpId do op[o].state = RETIRED endforall
==>
begin
  restart();
end;

-- PROPERTIES
invariant "a free slot has no bit left"
  forall s: Slot do
    !slot[s].held ->
      forall o: OpId do
        (inEntry(o) -> !vectorHas(o, s) & !op[o].pend[s])
        & (op[o].bcValid -> !op[o].bcVec[s])
      endforall
  endforall;

invariant "a held slot belongs to one load"
  forall o: OpId do
    op[o].ownbit -> (slot[op[o].slot].held & slot[op[o].slot].owner = o)
  endforall;

invariant "a miss identifier is held by one load"
  forall m: MissId do
    forall a: OpId do forall b: OpId do
      (a != b & op[a].state = MISSED & op[b].state = MISSED) -> (op[a].missid != m | op[b].missid != m)
    endforall endforall
  endforall;

invariant "a held miss identifier is owed a fill"
  forall o: OpId do
    op[o].state = MISSED -> pipeBusy[op[o].missid]
  endforall;

invariant "credits conserved"
  forall c: Slice do
    credits[c] + used(c)
      + inFlight(c)
    = ENTRIES
  endforall;

invariant "no op issued on a missed value"
  forall o: OpId do
    op[o].state = PICKED -> !op[o].bad
  endforall;

invariant "the vector names every unresolved load"
  forall o: OpId do
    op[o].state = PICKED -> forall s: Slot do op[o].pend[s] -> vectorHas(o, s) endforall
  endforall;

liveness "every dispatched op completes"
  forall o: OpId do op[o].state = RETIRED endforall;
