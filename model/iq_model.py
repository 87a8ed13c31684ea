from dataclasses import dataclass, field

# SIZES
ENTRIES = 32
LANES = 6
SLICES = 8
PORT_SLOTS = 9
SLOTS = 2 * PORT_SLOTS
REPLAY_LATENCY = 9
REPORT_DELAY = 4          # iss_ to ld_ report

# OP CLASSES
ALU, SHIFT, BRANCH, MOVE, LOAD, STORE, MUL, DIV = range(8)
PORT_ALU, PORT_LOAD, PORT_STORE, PORT_COMPLEX = range(4)
PORT_CLASS = [PORT_ALU] * 4 + [PORT_LOAD, PORT_STORE, PORT_COMPLEX, PORT_COMPLEX]
PORT_SLICES = {
    PORT_ALU: [0, 1, 2, 3],
    PORT_LOAD: [4, 5],
    PORT_STORE: [6],
    PORT_COMPLEX: [7],
}
SLICE_PORT = [PORT_ALU] * 4 + [PORT_LOAD, PORT_LOAD, PORT_STORE, PORT_COMPLEX]
RESET_LATENCY = [1, 1, 1, 1, 4, 1, 3, 12]


@dataclass
class Uop:
    cls: int
    dst: int
    src0: int = 0
    src1: int = 0
    src0_ready: bool = True
    src1_ready: bool = True
    payload: int = 0
    dst_valid: bool = True
    src0_used: bool = True
    src1_used: bool = True


class RenameFault(Exception):
    """Rename broke the readiness or tag rules, so the scheduler would wait for ever or wake early."""


@dataclass
class Source:
    tag: int
    woken: bool
    count: int = 0
    poison: bool = False
    vec: int = 0


@dataclass
class Entry:
    seq: int
    uop: Uop
    lat: int
    src: list
    picked: bool = False
    timer: int = 0
    missed: bool = False
    miss_id: int = 0
    replayed: bool = False
    slot: int | None = None   # own slot while picked, until its verdict

    def vector(self):
        vec = self.src[0].vec | self.src[1].vec
        if self.slot is not None:
            vec |= 1 << self.slot
        return vec


@dataclass
class Broadcast:
    tag: int
    lat: int
    vec: int


@dataclass
class Completion:
    tag: int
    dst_valid: bool


@dataclass
class Lane:
    seq: int
    uop: Uop
    ready: list
    lat: int = 0              # from the latency table at steering


@dataclass
class Verdict:
    slot: int
    hit: bool
    miss_id: int = 0
    filled: bool = False


@dataclass
class Outputs:
    iss: list = field(default_factory=lambda: [None] * SLICES)
    done: list = field(default_factory=lambda: [None] * SLICES)
    credit: list = field(default_factory=lambda: [0] * 4)


def effective(latency):
    return max(latency, 1)


def wake_tags(completions):
    return [c.tag if c is not None and c.dst_valid else None for c in completions]


def filter_vector(vec, verdict):
    """Return the vector after a verdict, or None when a miss drops it."""
    if verdict is None or not vec >> verdict.slot & 1:
        return vec
    if verdict.hit:
        return vec & ~(1 << verdict.slot)
    return None


class Slice:
    def __init__(self, index, entries):
        self.index = index
        self.size = entries
        self.entries = []
        self.bc_in = [None] * SLICES     # registered remote picks
        self.done_in = [None] * SLICES   # registered completions
        self.slot_base = PORT_SLOTS * (index - 4) if SLICE_PORT[index] == PORT_LOAD else None

    def free(self):
        return self.size - len(self.entries)

    def requests(self, entry, slots_held):
        if entry.picked or entry.missed:
            return False
        if not all(s.woken and s.count == 0 for s in entry.src):
            return False
        if self.slot_base is not None:
            return self.free_slot(slots_held) is not None
        return True

    def free_slot(self, slots_held):
        for slot in range(self.slot_base, self.slot_base + PORT_SLOTS):
            if not slots_held[slot]:
                return slot
        return None

    # COMPLETION
    def complete(self):
        ready = [e for e in self.entries
                 if e.picked and e.timer == 0 and e.vector() == 0]
        if not ready:
            return None
        oldest = min(ready, key=lambda e: e.seq)
        return oldest

    # SELECT
    def select(self, slots_held):
        ready = [e for e in self.entries if self.requests(e, slots_held)]
        if not ready:
            return None
        return min(ready, key=lambda e: e.seq)


class ExecutionSide:
    """Which issues the execution side discards, from iss_ and ld_ alone."""

    def __init__(self):
        self.report = [None] * SLOTS     # last report of each slot, True for a hit
        self.owed = [False] * SLOTS      # a load of the slot is on its way to its report
        self.loads = {}                  # (port, cycle on iss_) -> slot
        self.waiting = {}                # (cycle on iss_, port) -> slots still without a report
        self.discarded = {}              # (cycle on iss_, port) -> discarded, None until judged

    def observe(self, cycle, records, ld_valid, ld_hit):
        # reports of this cycle, a missing one counts as a hit
        for port in range(2):
            slot = self.loads.pop((port, cycle - REPORT_DELAY), None)
            if slot is None:
                continue
            hit = ld_hit[port] if ld_valid[port] else True
            self.report[slot] = hit
            self.owed[slot] = False
            for key, pending in list(self.waiting.items()):
                if not pending >> slot & 1:
                    continue
                pending &= ~(1 << slot)
                if not hit:
                    self.discarded[key] = True
                    del self.waiting[key]
                elif pending:
                    self.waiting[key] = pending
                else:
                    self.discarded[key] = False
                    del self.waiting[key]

        # a new load of the slot ends the old report
        for port in range(2):
            record = records[4 + port]
            if record is None:
                continue
            slot = record["slot"]
            if any(pending >> slot & 1 for pending in self.waiting.values()):
                raise AssertionError(f"cycle {cycle}: slot {slot} loaded again while an op waits for its report")
            self.report[slot] = None
            self.owed[slot] = True
            self.loads[(port, cycle)] = slot

        # Below a load latency of 4 an op can arrive before its slot's report and is judged when it comes.
        for s, record in enumerate(records):
            if record is None:
                continue
            vec = record["vec"]
            if record["slot"] is not None:
                vec &= ~(1 << record["slot"])
            missed = False
            pending = 0
            for slot in range(SLOTS):
                if not vec >> slot & 1:
                    continue
                if self.report[slot] is None:
                    if not self.owed[slot]:
                        raise AssertionError(f"cycle {cycle}: port {s} carries slot {slot}, which names no load")
                    pending |= 1 << slot
                else:
                    missed |= not self.report[slot]
            if missed or not pending:
                self.discarded[(cycle, s)] = missed
            else:
                self.discarded[(cycle, s)] = None
                self.waiting[(cycle, s)] = pending


class IqTop:
    def __init__(self, entries=ENTRIES):
        self.entries = entries
        self.latency = list(RESET_LATENCY)
        self.reset()

    def reset(self):
        self.slices = [Slice(s, self.entries) for s in range(SLICES)]
        self.cycle = 0
        self.seq = 0
        self.first_cycle = True
        self.top_free = [self.entries] * SLICES
        self.steer_stage = []               # disp_ register
        self.alloc_stage = [[] for _ in range(SLICES)]   # dsp_ register
        self.lane_stage = [[] for _ in range(SLICES)]    # slice dispatch register
        self.bc_out = [None] * SLICES
        self.relay_bc = [None] * SLICES
        self.done_out = [None] * SLICES
        self.relay_done = [None] * SLICES
        self.relay_done_last = [None] * SLICES
        self.iss_slice = [None] * SLICES    # slice iss_ register
        self.iss_top = [None] * SLICES      # top iss_ register, the port
        self.slots_held = [False] * SLOTS
        self.load_issues = {}               # (port, cycle on iss_) -> slot
        self.ld_reg = None
        self.ver_reg = None
        self.fill_reg = None                # second fill register, drives fill_
        self.producers = {}                 # tag -> cycle of its completion on disp_done_, None in flight
        self.execution = ExecutionSide()

    def set_latency(self, cls, value):
        self.latency[cls] = value & 0xF

    # RENAME RULES
    def check_rename(self, dispatch):
        for uop in dispatch:
            if uop is None:
                continue
            sources = ((uop.src0, uop.src0_ready, uop.src0_used), (uop.src1, uop.src1_ready, uop.src1_used))
            for tag, ready, used in sources:
                if not used:
                    continue
                if tag not in self.producers:
                    if not ready:
                        raise RenameFault(f"cycle {self.cycle}: source {tag} names no producer and is sent not ready")
                    continue
                done = self.producers[tag]
                completed = done is not None and done < self.cycle
                if ready and not completed:
                    raise RenameFault(f"cycle {self.cycle}: source {tag} sent ready before its producer's completion")
                if completed and not ready:
                    raise RenameFault(f"cycle {self.cycle}: source {tag} sent not ready after its producer's "
                                      f"completion in cycle {done}")
            if uop.dst_valid:
                done = self.producers.get(uop.dst, -1)
                if done is None or done >= self.cycle:
                    raise RenameFault(f"cycle {self.cycle}: tag {uop.dst} given to a new producer too early")
                self.producers[uop.dst] = None

    # STEERING
    def steer(self, lanes):
        """Give each lane a slice, ranked by free entries, never more than a slice's free count."""
        taken = [0] * SLICES
        choice = []
        for lane in lanes:
            port = PORT_CLASS[lane.uop.cls]
            ranked = sorted(PORT_SLICES[port], key=lambda s: (-self.top_free[s], s))
            target = None
            for s in ranked:
                if taken[s] < self.top_free[s]:
                    target = s
                    break
            if target is None:
                raise AssertionError("uop sent without a credit")
            taken[target] += 1
            choice.append(target)
        return choice, taken

    # CLOCK
    def step(self, dispatch=(), ld_valid=(False, False), ld_hit=(True, True),
             ld_miss_id=(0, 0), fill=None):
        """Drive one cycle's inputs and return that cycle's outputs, then clock the edge."""
        out = Outputs()

        # OUTPUTS OF THIS CYCLE
        out.iss = list(self.iss_top)
        for s in range(SLICES):
            done = self.relay_done[s]
            if done is not None:
                if done.dst_valid:
                    out.done[s] = done.tag
                    self.producers[done.tag] = self.cycle
                out.credit[SLICE_PORT[s]] += 1
        if self.first_cycle:
            out.credit = [4 * self.entries, 2 * self.entries, self.entries, self.entries]
            self.first_cycle = False
        self.execution.observe(self.cycle, out.iss, ld_valid, ld_hit)
        self.check_rename(dispatch)

        verdict = self.ver_reg
        fill_now = self.fill_reg

        # SLICES
        picks = [None] * SLICES
        new_iss = [None] * SLICES
        completions = [None] * SLICES
        slots_next = list(self.slots_held)
        for sl in self.slices:
            done_entry = sl.complete()
            if done_entry is not None:
                completions[sl.index] = Completion(done_entry.uop.dst, done_entry.uop.dst_valid)
            winner = sl.select(self.slots_held)

            # countdowns
            for e in sl.entries:
                for src in e.src:
                    if src.woken and src.count > 0:
                        src.count -= 1
                if e.picked and e.timer > 0:
                    e.timer -= 1

            if winner is not None:
                lat = max(winner.lat, REPLAY_LATENCY) if winner.replayed else winner.lat
                vec = winner.src[0].vec | winner.src[1].vec
                slot = None
                if sl.slot_base is not None:
                    slot = sl.free_slot(self.slots_held)
                    slots_next[slot] = True
                    vec |= 1 << slot
                winner.picked = True
                winner.timer = lat - 1
                winner.slot = slot
                if winner.uop.dst_valid:
                    picks[sl.index] = Broadcast(winner.uop.dst, lat, vec)

                # A hit applied at this edge already reaches the record of this pick.
                record_vec = vec
                for v in verdict or ():
                    if v.hit:
                        record_vec &= ~(1 << v.slot)
                new_iss[sl.index] = {
                    "cls": winner.uop.cls, "dst_valid": winner.uop.dst_valid, "dst": winner.uop.dst,
                    "src0": winner.uop.src0, "src1": winner.uop.src1,
                    "payload": winner.uop.payload, "vec": record_vec, "slot": slot,
                }

            if done_entry is not None:
                sl.entries.remove(done_entry)

            # allocation, lane order is age order
            for lane in self.lane_stage[sl.index]:
                sources = [Source(lane.uop.src0, lane.ready[0]), Source(lane.uop.src1, lane.ready[1])]
                sl.entries.append(Entry(lane.seq, lane.uop, lane.lat, sources))
            if len(sl.entries) > sl.size:
                raise AssertionError(f"cycle {self.cycle}: slice {sl.index} written beyond its entries")

            # wakeup
            # A pick or broadcast that meets a miss at this edge wakes nobody, so no source is poisoned by it.
            own = self.filter(picks[sl.index], verdict)
            remote = [self.filter(bc, verdict) if other != sl.index else None for other, bc in enumerate(sl.bc_in)]
            for e in sl.entries:
                for src in e.src:
                    if own is not None and not src.woken and src.tag == own.tag and e is not winner:
                        src.woken, src.count, src.vec, src.poison = True, own.lat - 1, own.vec, False
                    for bc in remote:
                        if bc is not None and not src.woken and src.tag == bc.tag:
                            src.woken, src.count, src.vec, src.poison = True, max(bc.lat - 4, 0), bc.vec, False
                    for tag in sl.done_in:
                        if tag is not None and src.tag == tag:
                            src.woken, src.count, src.vec, src.poison = True, 0, 0, False

            if verdict is not None:
                self.apply_verdict(sl, verdict)

            # fill
            if fill_now is not None:
                for e in sl.entries:
                    if e.missed and e.miss_id == fill_now:
                        e.missed = False
                        e.replayed = True

        for v in verdict or ():
            slots_next[v.slot] = False

        # BROADCAST REGISTERS
        new_bc_in = [list(sl.bc_in) for sl in self.slices]
        for sl in self.slices:
            for other in range(SLICES):
                new_bc_in[sl.index][other] = self.filter(self.relay_bc[other], verdict)
        new_relay = [self.filter(b, verdict) for b in self.bc_out]
        new_bc_out = [self.filter(b, verdict) for b in picks]

        # LOAD PIPE
        new_ld = {"fill": fill, "reports": []}
        for port in range(2):
            slot = self.load_issues.pop((port, self.cycle - REPORT_DELAY), None)
            if slot is None:
                continue
            hit = ld_hit[port] if ld_valid[port] else True
            new_ld["reports"].append(Verdict(slot, hit, ld_miss_id[port]))
        new_ver = None
        if self.ld_reg is not None:
            reports = self.ld_reg["reports"]
            if reports:
                new_ver = reports
                for v in reports:
                    # A fill in the report's own cycle reaches the slices at the verdict's edge, before the miss marks the load.
                    if not v.hit and self.ld_reg["fill"] == v.miss_id:
                        v.filled = True
        for port in range(2):
            record = self.iss_slice[4 + port]
            if record is not None:
                self.load_issues[(port, self.cycle + 1)] = record["slot"]

        # DISPATCH
        new_alloc = [[] for _ in range(SLICES)]
        lanes = self.steer_stage
        if lanes:
            choice, taken = self.steer(lanes)
            seen = wake_tags(self.relay_done + self.relay_done_last)
            for lane, target in zip(lanes, choice):
                lane.lat = effective(self.latency[lane.uop.cls])
                for i, tag in enumerate((lane.uop.src0, lane.uop.src1)):
                    if not lane.ready[i] and tag in seen:
                        lane.ready[i] = True
                new_alloc[target].append(lane)
            for s in range(SLICES):
                self.top_free[s] -= taken[s]

        # An entry counts as free from the cycle after its credit.
        for s in range(SLICES):
            if self.relay_done[s] is not None:
                self.top_free[s] += 1
        new_steer = []
        for uop in dispatch:
            if uop is None:
                continue
            new_steer.append(Lane(self.seq, uop, [uop.src0_ready, uop.src1_ready]))
            self.seq += 1

        # EDGE
        for sl in self.slices:
            sl.bc_in = new_bc_in[sl.index]
            sl.done_in = wake_tags(self.relay_done)
        self.relay_done_last = self.relay_done
        self.relay_done = self.done_out
        self.done_out = completions
        self.relay_bc = new_relay
        self.bc_out = new_bc_out
        self.iss_top = self.iss_slice
        self.iss_slice = new_iss
        self.slots_held = slots_next
        self.lane_stage = self.alloc_stage
        self.alloc_stage = new_alloc
        self.steer_stage = new_steer
        self.fill_reg = self.ld_reg["fill"] if self.ld_reg else None
        self.ld_reg = new_ld
        self.ver_reg = new_ver
        self.cycle += 1
        return out

    @staticmethod
    def filter(bc, verdicts):
        if bc is None or verdicts is None:
            return bc
        vec = bc.vec
        for v in verdicts:
            vec = filter_vector(vec, v)
            if vec is None:
                return None
        return Broadcast(bc.tag, bc.lat, vec)

    def apply_verdict(self, sl, verdicts):
        for v in verdicts:
            bit = 1 << v.slot
            for e in sl.entries:
                if v.hit:
                    for src in e.src:
                        src.vec &= ~bit
                    if e.slot == v.slot:
                        e.slot = None
                    continue
                cancelled = False
                for src in e.src:
                    if src.vec & bit:
                        src.woken, src.count, src.vec, src.poison = False, 0, 0, True
                        cancelled = True
                if e.slot == v.slot and e.picked and not cancelled:
                    e.picked, e.slot = False, None
                    if v.filled:
                        e.replayed = True
                    else:
                        e.missed, e.miss_id = True, v.miss_id
                elif cancelled and e.picked:
                    e.picked, e.slot = False, None

    # OCCUPANCY
    def occupancy(self, s):
        sl = self.slices[s]
        poisoned = sum(1 for e in sl.entries if any(src.poison for src in e.src))
        return len(sl.entries), poisoned
