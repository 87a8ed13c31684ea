Models of the replay rules
==========================

The replay rules (picks, verdicts, fills, completions and credits) were checked
in two Murphi models before the slice's replay logic is written, and a
cycle-level reference model of ``iq_top`` stands beside them for the benches.
All three run with ``make model``. Rumur compiles each Murphi model to C, which
is built with ``-O2 -mcx16`` and run on two threads. A run fails on any property
failure, on a deadlock, on a cover point that is never reached and on a run that
does not finish within five minutes. ``make model-faults`` breaks one rule at a
time and fails unless every broken model fails.

Message model
-------------

``model/murphi/iq_messages.m`` follows each op and each load slot as an
abstract state machine. Rename sends an op with a credit, the op is written
into an entry, picked, woken, cancelled and completed, and the completion goes
back to rename with its credit. The load pipe reports hit or miss for each held
slot and later sends the fill for each miss identifier. Every message is held in
flight until a separate rule delivers it, so messages meet in any order the
rules allow. A message that its receiver does not expect is an error: a
dispatch into a full slice, a credit beyond capacity, a fill that names no
missed load and no verdict on its way.

The size is one ALU slice and one load slice of two entries, two load slots and
two miss identifiers, with this program of five ops:

.. list-table::
   :header-rows: 1

   * - Op
     - Class
     - Sources
   * - 0
     - load
     - none
   * - 1
     - ALU
     - op 0
   * - 2
     - load
     - op 1
   * - 3
     - ALU
     - op 2, op 1
   * - 4
     - ALU
     - op 3

Op 4 waits for an ALU credit, op 2 is a load that can be cancelled by op 0's
miss while its own verdict is on its way, and op 3 carries slots of both loads.
When every op has been counted by rename the program starts again, so the state
graph has no final state.

The model leaves out countdowns and cycle timing. A woken source may request at
once, and a source woken by a replayed load waits until its vector is empty,
which stands for the replay latency of 9.

Pipeline model
--------------

``model/murphi/iq_pipeline.m`` has one rule, the clock, which computes every
register of the next cycle from the current one. Its choices in each cycle are
the number of lanes rename sends (0 to 2), the load pipe's report for the load
picked six cycles before (hit or a free miss identifier) and the fill on
``ld_fill_`` (none or an owed identifier). It holds the tables of the plan:

- entries with two sources (woken, countdown, poison, vector), the picked bit
  and its latency timer, the miss bit and identifier, the replayed-once bit, the
  own slot, and an age matrix written at allocation in lane order,
- the load slots and the top's record of which slot was issued in each of the
  last six cycles,
- the ``bc_out_`` register, the relay register and the registered ``bc_in_``,
- the completion path (``done_out_``, the relay, the registered ``done_in_``)
  and the steering stage's copy of the last cycle's relay completions,
- the dispatch register (steering stage) and the ``dsp_`` register,
- the ``ld_`` register, which feeds ``fill_`` directly, and the verdict register
  behind it, with the merge of a fill in the report's own cycle.

The size is slice 0 (ALU) and slice 1 (load port 0) of two entries, two load
slots, two miss identifiers and two dispatch lanes. The program is the one
above with ops 2 and 3 changed: op 2 is an ALU op on op 0, so ops 1 and 2 are
ready together and collide in select, and op 3 is a load on op 2, a remote
consumer of a speculative pick. The load latency is chosen once per run from 4
to 8 (the latency register), so the speculative picks of ops 1 and 2 fall in
every cycle from P+4 to P+8 and meet the verdict in the pick itself, in
``bc_out_``, in the relay and in ``bc_in_``. ALU ops have latency 1 and a
replayed load broadcasts 9.

It leaves out the other six slices, steering between slices of one class (one
slice per class here), the second load port, payloads, the occupancy registers,
AHB-Lite and reset. Rename starts with its credits rather than receiving them
in the first cycle after reset. A load never waits for a free slot at this size,
because two loads with a nine-cycle slot life cannot fill two slots.

Properties
----------

Both models check the following. The value checks use a ghost copy of each op's
last issue (issued, missed, and the set of unresolved slots it depends on),
computed from its producers at the pick and updated by every verdict,
independent of the vectors that the design carries.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
   * - A free slot has no bit left in any entry, broadcast register or value
     - invariant
   * - A held slot belongs to exactly one picked load (message model)
     - invariant
   * - A miss identifier is held by at most one missed load, and the load pipe
       still owes its fill
     - invariants
   * - Credits in rename, in flight, in entries and in returning completions add
       up to the slice's entries
     - invariant
   * - A picked op never stands on a missed value
     - invariant
   * - A picked op's vector names every load that its value waits on
     - invariant
   * - No op completes on a missed value or with an unresolved slot
     - check at completion
   * - No op is picked before its producer was issued, nor (pipeline) before its
       producer's latency has passed
     - check at pick
   * - The oldest requesting entry of a slice is picked (pipeline)
     - check at select
   * - From every state all dispatched ops can complete
     - liveness, and deadlock

The pipeline model also has cover points that must be reached: a replayed load
in flight, a fill folded into its verdict, a fill at the verdict's edge, a miss
while a dependent pick is in the relay, two requests in one slice, and an op
sent in the cycle its producer's completion is on ``disp_done_``.

Results
-------

The figures are from one run of ``make model`` at the top of the checkout, with its logs in ``build/model``:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - ``iq_messages``
     - 124,058
     - 594,668
     - 7.7 s
   * - ``iq_pipeline``
     - 18,401
     - 36,677
     - 5.6 s

Every property held and every cover point was reached. The reference model's
19 tests pass (``python3 -m unittest test_iq_model`` in ``model/``).

Decisions
---------

Writing the models forced these choices, which the interface must state:

- A verdict marks a load missed only if the entry is picked and its own slot is
  the verdict's slot. A load cancelled and picked again holds a new slot, and
  the verdict of its old slot only frees that slot.
- The fill path has one register (``ld_`` to ``fill_``) and the verdict path
  two, so a fill in the report's own cycle is merged into the verdict by the
  top, and a fill one cycle later meets the verdict at the same edge and wins.
  The RTL registers the fill twice, so there a fill one cycle after the report
  reaches the slices a cycle after the verdict, and the same-edge case does
  not arise. The pipeline model has not been rerun with the second register.
- A miss identifier is free for a new miss report from the cycle after its fill
  is on ``ld_fill_``. In the same cycle the top would fold the old fill into the
  new verdict.
- Rename counts a completion at the end of its ``disp_done_`` cycle, so an op
  sent in that cycle carries the source as not ready. The steering stage
  compares with the relay's completions of this and the last cycle.
- A completion makes a matching source ready with an empty vector even if it
  was already woken.
- The latency timer of a replayed load counts 9, like its broadcast. It cannot
  complete earlier in any case, because its own slot stays in its vector until
  its verdict.
- The reset value of ``LATENCY`` in the interface (0xC351_1111) does not match
  the class table. The table gives 0xC314_1111, which the reference model uses.

Counterexamples
---------------

Each rule below was broken through the model's ``FAULT`` constant and the
property that guards it failed. The trace length is the number of rules fired
from reset in one run of ``make model-faults``. With two threads the verifier
may find a different trace of the same fault from run to run. Each becomes a bench case in the run named.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model, trace
     - Property that failed
     - Bench run
   * - A picked load does not keep its own slot bit (R1)
     - messages 3, pipeline 4
     - the vector names every unresolved load; with that check removed, the
       load completes before its verdict in 4 and 9 steps
     - top ``replay``, slice ``replay``
   * - The verdict does not drop broadcasts in flight (R2)
     - messages 5
     - a free slot has no bit left
     - top ``replay``
   * - The verdict does not act on the relay register (R2)
     - pipeline 12, load latency 7
     - a free slot has no bit left
     - top ``replay``, slice ``inflight``
   * - The verdict is applied before the wakes of its cycle (R2)
     - pipeline 12, load latency 4
     - a free slot has no bit left
     - slice ``inflight``
   * - Allocation does not compare with completions that rename has not yet
       counted (R5)
     - messages 13
     - deadlock
     - top ``done_race``
   * - The steering stage drops last cycle's completions (R5)
     - pipeline 27
     - liveness: every dispatched op completes
     - top ``done_race``
   * - The top does not fold a fill into a verdict on its way (R6)
     - messages 8, pipeline 12
     - fill names no missed load; a held miss identifier is owed a fill
     - top ``replay``
   * - A fill at the verdict's edge is taken before the verdict (R6)
     - pipeline 12
     - a held miss identifier is owed a fill
     - slice ``replay``
   * - The credit is returned at the pick
     - messages 3
     - credits conserved
     - top ``sustained``, slice ``alloc``
   * - The load pipe names a miss identifier that a load holds
     - messages 15
     - a miss identifier is held by one load
     - top ``replay``
   * - Lanes of one cycle are written youngest first
     - pipeline 9
     - an older ready entry was passed over
     - slice ``alloc``, top ``chains``

R8 (a lane being written misses the picks of its cycle) costs throughput but
not correctness, so neither Murphi model catches it. The reference model's
local gap tests hold it, and the top bench's ``local_dependent_gap_cycles``
figure measures it. R3 and R4 need several slices of one class and nine slots,
which are beyond these sizes. R7 is not part of the replay rules.

Reference model
---------------

``model/iq_model.py`` models ``iq_top`` at its ports, one call of
``IqTop.step`` per core cycle. It takes the cycle's dispatch lanes, load
reports and fill, and returns that cycle's ``iss_`` records, ``disp_done_`` tags
and credits. It holds the dispatch and steering stages (lanes of a class fill
the ranked slices up to their free counts), the eight slices with countdown
wakeup, oldest-first select, completion and the verdict and fill actions, the
broadcast and completion relays, the issue registers and the load-report
matching, and an execution side that judges each issue once on ``iss_``
against the last report of each slot in its vector. It leaves out AHB-Lite (``set_latency`` stands for the ``LATENCY``
register), the occupancy registers other than a query, and the resets.

The tests check these cycle numbers from the interface:

.. list-table::
   :header-rows: 1

   * - Test
     - Figure
   * - dispatch to issue
     - sent in D, on ``iss_`` in D+5
   * - local gap
     - 1 cycle for latency 1
   * - remote gap
     - 4 cycles for latency 1, 12 for a divide
   * - completion
     - on ``disp_done_`` in I+L, with the credit in the same cycle
   * - initial credits
     - 128, 64, 32, 32 in the first cycle after reset
   * - consumers around a completion
     - sent from R-3 to R+1, each completes once
   * - miss, fill and replay
     - load reissued in F+4, its dependent 9 cycles later with an empty vector,
       each completes once, the load after its second verdict
   * - fill near the report
     - fill 0, 1 and 2 cycles after the miss report, the load is replayed once
   * - op without a destination
     - a store carrying a waiting producer's tag wakes nothing by its pick or
       completion, is not on ``disp_done_`` and returns its credit
   * - rename's readiness rule
     - sources sent ready from R+1 on are accepted; a source sent not ready
       after its producer's completion, sent ready too early, naming no
       producer, or a tag reused in flight raises a rename fault
   * - hit at the pick's edge
     - the issue record of an op picked at the verdict's edge carries no bit
       for the hit slot
   * - stale slot bit
     - a divide on ``iss_`` with the bit of a slot that has hit is not
       discarded when the slot's next load misses, and completes once
   * - ten cancelled loads
     - ten loads cancelled back to back by their producers' misses, with the
       cancelled load's report a hit, a miss or missing: every slot is free
       nine cycles after its pick and the port keeps picking

The model predates the slice's dispatch register and the top's second fill
register, so it puts an op on ``iss_`` in D+5 where the interface gives D+6,
and a fill acts one cycle earlier than in the RTL. Its tests check the rules
above at the model's own latencies, not those two figures. Its execution side
also expects each slot's report by the cycle in which an op with that slot's
bit is on ``iss_``, which holds only for load latencies of 4 or more. It stops
with an error on an earlier op rather than judging it when the report comes,
as the interface specification does for shorter load latencies.

Dropping last cycle's completions from the steering compare made the
consumer sent in cycle R of the completion wait for ever, and dropping the fill
merge left the load of a fill in its report's cycle without its replay. Both
tests failed on those edits.
