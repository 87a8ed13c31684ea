Models of the replay rules
==========================

The replay rules (picks, verdicts, fills, completions and credits) are checked
in two Murphi models, and a cycle-level reference model of ``iq_top`` stands
beside them for the benches. All three run with ``make model``. Rumur compiles
each Murphi model to C, which is built with ``-O2 -mcx16`` and run on two
threads. A run fails on any property failure, on a deadlock, on a cover point
that is never reached and on a run that does not finish within five minutes.
``make model-faults`` breaks one rule at a time and fails unless every broken
model fails on a property. A broken model that only misses a cover point counts
as a failure of the check.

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
two miss identifiers, with this program of six ops:

.. list-table::
   :header-rows: 1

   * - Op
     - Class
     - Destination
     - Sources
   * - 0
     - load
     - tag 0
     - none
   * - 1
     - branch
     - none, field holds tag 0
     - none
   * - 2
     - ALU
     - tag 2
     - op 0
   * - 3
     - load
     - tag 3
     - op 2
   * - 4
     - ALU
     - tag 4
     - op 3, op 2
   * - 5
     - ALU
     - tag 5
     - op 4

Op 5 waits for an ALU credit, op 3 is a load that can be cancelled by op 0's
miss while its own verdict is on its way, and op 4 carries slots of both loads.
The branch can be picked and completed while op 0 is in flight and op 2 waits
on tag 0, so every compare of a tag must also check the destination valid bit.
When every op has been counted by rename the program starts again, so the state
graph has no final state.

The model leaves out countdowns and cycle timing, so the dispatch register and
the two fill registers have no counterpart in it. A woken source may request at
once, and a source woken by a replayed load waits until its vector is empty,
which stands for the replay latency of 9. A fill may be folded into its verdict
at any time before the verdict is applied, which covers the one cycle in which
the top does it.

Pipeline model
--------------

``model/murphi/iq_pipeline.m`` has one rule, the clock, which computes every
register of the next cycle from the current one. Its choices in each cycle are
the number of lanes rename sends (0 to 2), the load pipe's report for the load
picked six cycles before (hit or a free miss identifier) and the fill on
``ld_fill_`` (none or an owed identifier). It holds the tables of the plan:

- entries with two sources (woken, countdown, poison, vector, producer index
  with its valid bit), the picked bit and its latency timer, the miss bit and
  identifier, the replayed-once bit, the own slot, and an age matrix written at
  allocation in lane order,
- the load slots and the top's record of which slot was issued in each of the
  last six cycles,
- the ``bc_out_`` register, the relay register and the registered ``bc_in_``,
- the completion path (``done_out_``, the relay, the registered ``done_in_``)
  and the steering stage's copy of the last cycle's relay completions, with
  completions of ops without a destination kept out of ``done_in_`` and of the
  steering compare,
- the three dispatch stages: the top's north-edge register (steering), its
  ``dsp_`` register, and the slice's dispatch register, whose lanes are written
  into entries at the end of the write cycle,
- the lane's producer search in its write cycle, among the valid entries and
  the older lanes of its group that have a destination,
- the ``ld_`` register, the verdict register behind it, and the two fill
  registers, with the top's merge of a fill in the report's own cycle and the
  slice's own compare of the fill that reaches it at the verdict's edge.

The program is the message model's with op 3 an ALU op on op 2, op 4 a load on
op 3 and op 5 an ALU op on ops 4 and 2. Ops 0 and 4 are the loads. Ops 3 and 5
are local consumers of op 2, which can be picked while they sit in the slice's
dispatch register, and op 4 is a remote consumer of a speculative pick. The load latency is chosen once
per run from 4 to 8 (the ``LATENCY`` register), so the speculative picks of
ops 2 and 3 fall in every cycle from P+4 to P+8 and meet the verdict in the
pick itself, in ``bc_out_``, in the relay and in ``bc_in_``. ALU ops have
latency 1 and a replayed load broadcasts 9.

It leaves out the other six slices, steering between slices of one class (one
slice per class here), the second load port, payloads, the occupancy registers,
AHB-Lite and reset. Rename starts with its credits rather than receiving them
in the first cycle after reset. A load never waits for a free slot at this size,
because two loads with a nine-cycle slot life cannot fill two slots. No op is
written into the freed entry of a producer while a consumer still waits on its
index, so the age check on the producer index is not exercised (a model
without it passes). The slice bench's ``reused_entry`` run covers that case.

Properties
----------

Both models check the following. The value checks use a ghost copy of each op's
last issue (issued, missed, and the set of unresolved slots it depends on),
computed from its producers at the pick and updated by every verdict,
independent of the vectors and tags that the design carries.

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
   * - No op without a destination is in ``bc_out_``, the relay or ``bc_in_``
       (pipeline)
     - invariant
   * - No op completes on a missed value or with an unresolved slot
     - check at completion
   * - No op is picked before its producer was issued, nor (pipeline) before its
       producer's latency has passed
     - check at pick
   * - The oldest requesting entry of a slice is picked (pipeline)
     - check at select
   * - A lane's source finds at most one producer (pipeline)
     - check at allocation
   * - A completion that matches a source already woken finds it ready, with a
       zero countdown and an empty vector (pipeline)
     - check at every completion compare
   * - From every state all dispatched ops can complete
     - liveness, and deadlock

The pipeline model also has cover points that must be reached: a replayed load
in flight, a fill folded into its verdict, a fill one cycle after its miss
report, a miss while a dependent pick is in the relay, two requests in one
slice, an op sent in the cycle its producer's completion is on ``disp_done_``,
a producer picked while its consumer is in the slice's dispatch register, and
the branch picked and its completion on the relay while op 2 waits on tag 0.

Results
-------

The figures are from one run of ``make model`` on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (wall)
     - Result
   * - ``iq_messages``
     - 229,463
     - 1,147,849
     - 23.5 s
     - no error, every property held
   * - ``iq_pipeline``
     - 48,152
     - 92,622
     - 18.7 s
     - no error, every property held and every cover point reached
   * - reference model tests
     - 
     - 
     - 0.1 s
     - 25 passed

Neither model found a counterexample in the design. The pipeline model's
check at every completion compare shows that the slice, which compares
completions only with sources that are not woken, agrees at this size with the
interface specification's rule that a completion makes every matching source
ready.

Decisions
---------

Writing the models forced these choices, which the interface states:

- A verdict marks a load missed only if the entry is picked and its own slot is
  the verdict's slot. A load cancelled and picked again holds a new slot, and
  the verdict of its old slot only frees that slot.
- The fill path has two registers and the verdict path two, so a fill and the
  verdict of a report in the same cycle reach the slices at the same edge. A
  fill re-arms only a load that was missed before its edge, as the slice's
  ``missed`` flop does, so the top folds a fill of the report's own cycle into
  the verdict, and the slice compares the fill at the verdict's edge with the
  verdict's identifier as well. A later fill reaches the slices after the
  verdict and finds the load missed. The earlier model had one fill register
  and let a fill at the verdict's edge act after the verdict. The model now
  follows the slice.
- A miss identifier is free for a new miss report from the cycle after its fill
  is on ``ld_fill_``. In the same cycle the top would fold the old fill into the
  new verdict.
- Rename counts a completion at the end of its ``disp_done_`` cycle, so an op
  sent in that cycle carries the source as not ready. The steering stage
  compares with the relay's completions of this and the last cycle, and a lane
  in its write cycle compares the registered ``done_in_``, which covers an op
  sent two cycles before the completion is on ``disp_done_``.
- A lane's source takes its local producer as an entry index in its write
  cycle, and a grant wakes it through that index, not through a tag compare.
  The destination valid bit therefore gates the producer search, the relay's
  completions to ``done_in_`` and to steering, and ``bc_out_``.
- At one edge a completion comes before a local pick and a local pick before a
  remote one. A pick or a broadcast whose vector meets a miss at that edge
  wakes nobody and poisons nobody. The reference model did the same only for
  the wake, so it counted an extra poisoned entry, and it now follows the
  slice.
- The latency timer of a replayed load counts 9, like its broadcast, while the
  slice's counter counts the table latency. A load keeps its own slot bit until
  its verdict, so both complete in the same cycle.

Counterexamples
---------------

Each rule below was broken through the model's ``FAULT`` constant and the
property that guards it failed. The trace length is the number of rules fired
after the start state in one run of ``make model-faults`` on two threads. The
verifier may find a different trace of the same fault from run to run. Each
becomes a bench case in the run named. R numbers are rows of the design review.

.. list-table::
   :header-rows: 1

   * - Fault
     - Model, trace
     - Property that failed
     - Bench run
   * - A picked load does not keep its own slot bit (R1)
     - messages 3, pipeline 5 (load latency 5)
     - the vector names every unresolved load
     - top ``replay``, slice ``replay``
   * - The verdict does not drop broadcasts in flight (R2)
     - messages 5
     - a free slot has no bit left
     - top ``replay``
   * - The verdict does not act on the relay register (R2)
     - pipeline 13, load latency 7
     - a free slot has no bit left
     - top ``replay``, slice ``inflight``
   * - The verdict is applied before the wakes of its cycle, which take the
       pick's vector unchecked (R2)
     - pipeline 13, load latency 8
     - a free slot has no bit left
     - slice ``inflight``
   * - Allocation does not compare with completions that rename has not yet
       counted (R5)
     - messages 18
     - deadlock
     - top ``done_race``
   * - The steering stage drops last cycle's completions (R5, R10)
     - pipeline 16
     - liveness: every dispatched op completes
     - top ``done_race``
   * - A lane in its write cycle does not compare the registered completions
       (R10)
     - pipeline 21
     - liveness: every dispatched op completes
     - top ``ready_window``, top ``done_race``
   * - Neither the top nor the slice folds a fill of the report's own cycle
       into the verdict (R6)
     - messages 7, pipeline 13
     - fill names no missed load; a held miss identifier is owed a fill
     - top ``replay``
   * - The credit is returned at the pick
     - messages 3
     - credits conserved
     - top ``sustained``, slice ``alloc``
   * - The load pipe names a miss identifier that a load holds
     - messages 16
     - a miss identifier is held by one load
     - top ``replay``
   * - Lanes of one cycle are written youngest first
     - pipeline 9
     - an older ready entry was passed over
     - slice ``alloc``, top ``chains``
   * - A completion without a destination reaches the compares (R20)
     - messages 10, pipeline 9
     - the vector names every unresolved load; a completion finds its consumer
       woken but not ready
     - top ``no_destination``, slice ``no_destination``
   * - The lane's producer search ignores the destination valid bit (R20)
     - pipeline 6
     - picked before its producer's result
     - slice ``no_destination``

The earlier fault "a fill at the verdict's edge is taken before the verdict"
is now the design's rule, so it no longer breaks the model. Its hazard is
covered by the fault in which neither merge is made.

R8 (a lane being written misses the picks of its cycle) costs throughput but
not correctness, so neither Murphi model catches it. The reference model's
local gap and write-cycle tests hold it, and the top bench's
``local_dependent_gap_cycles`` figure measures it. R3 and R4 need several
slices of one class and nine slots, which are beyond these sizes. R7 is not
part of the replay rules.

Reference model
---------------

``model/iq_model.py`` models ``iq_top`` at its ports, one call of
``IqTop.step`` per core cycle. It takes the cycle's dispatch lanes, load
reports and fill, and returns that cycle's ``iss_`` records, ``disp_done_`` tags
and credits. It holds the north-edge register and the steering stage (lanes of
a class fill the ranked slices up to their free counts, and the latency is
looked up there), the ``dsp_`` register, the slice's dispatch register, the
eight slices with countdown wakeup, oldest-first select, completion and the
verdict and fill actions, the broadcast and completion relays, the issue
registers, the load-report matching with its two verdict registers and two
fill registers, and an execution side. The top's free count of a slice rises
in the cycle after the completion's credit. The model leaves out AHB-Lite
(``set_latency`` stands for the ``LATENCY`` register), the occupancy registers
other than a query, and the resets. A local wake compares tags rather than a
producer index, which gives the same wakes because rename keeps producer tags
unique.

The execution side judges each op once, against the last report of each slot
in its vector. At a load latency under 4 an op can reach ``iss_`` before its
slot's report, and the model then keeps it undecided (``None``) until the
reports come, as the interface specification's section Loads, verdicts and
replay states. It stops with an error only if a vector bit names a slot with no
load on its way to a report, or if a slot is loaded again while an op still
waits for its report.

The tests check these cycle numbers from the interface:

.. list-table::
   :header-rows: 1

   * - Test
     - Figure
   * - dispatch to issue
     - sent in D, on ``iss_`` in D+6
   * - consumer in the write cycle
     - a multiply sent one cycle after its producer follows it by 3 cycles
   * - pick before the write cycle
     - a multiply sent two cycles after its producer is woken by the completion
       in D+9 and is on ``iss_`` in D+11 of its own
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
     - load reissued in F+5, its dependent 9 cycles later with an empty vector,
       each completes once, the load after its second verdict
   * - fill near the report
     - fill 0 to 3 cycles after the miss report, the load is on ``iss_`` again
       in F+5 and replayed once
   * - free count
     - a load sent in the cycle of a sibling's credit goes to the slice that
       the completion freed, one sent a cycle earlier does not
   * - short load latency
     - at a load latency of 1, two loads behind a load in its slice reach
       ``iss_`` before its report, stay undecided until the reports, are kept
       after hits and are discarded at the miss and reissued
   * - pick at the miss
     - a pick whose vector meets a miss at its edge wakes and poisons no
       consumer, so the slice counts one poisoned entry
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

The model before these changes fails 17 of the 25 tests. Each change, undone
alone, fails its own tests: the top's free count raised from ``done_out_``, one
fill register, no slice dispatch register, an execution side that stops on an
op ahead of its report, and a wake by a pick that a miss drops.

The model was also compared with the RTL in the simulator, cycle by cycle at
every ``iss_``, ``disp_done_`` and ``disp_credit_`` port and at each slice's
occupancy counts. The stimulus was random legal traffic (up to six lanes a
cycle, ops without a destination, misses, fills 0 to 9 cycles after the report,
missing reports) of 3,000 to 4,000 cycles, at load latencies of 1, 2, 3, 4, 7
and 9 set through AHB-Lite, and the scenarios of the tests above at the RTL's
24 entries. No cycle differed. The comparison bench is not kept in the repository, so it does not
run with ``make model``.
