Leuser-IQ specification
=======================

Leuser-IQ is the issue scheduler of one core of a 96-core server processor.
It takes up to six micro-ops a cycle from rename, holds them until their
sources are ready, and issues up to eight a cycle to the register-file read,
one from each of eight slices. Wakeup is by predicted latency. A picked op
broadcasts its destination tag and latency to all slices, each matching source
loads a countdown, and an entry requests issue once both of its countdowns are
zero. Loads wake their dependents speculatively. When the load pipe reports a
miss, the scheduler cancels the dependents that woke too early and re-arms them
when the fill comes back.

The block is built in ASAP7 at 800 MHz as one hardened slice, ``iq_slice``,
placed eight times (``u_slice0`` to ``u_slice7``) under a top, ``iq_top``, of
about 15,000 cells of its own. Everything seen at the ports and registers of
both levels is given in the interface specification, *Leuser-IQ interface*.

Three pieces of entry state follow *Streamlining the Continual Flow Processor
Architecture with Fast Replay Loop* (Jothi and Akkary), section III C on its
reservation stations: a poison bit per source, the miss identifier that ties a
missed load to the fill buffer serving it, and the replayed-once bit. The
waiting buffer of that paper is outside this block.

The throughput targets are eight picks a cycle at peak, six a cycle sustained
on independent streams, and dependent single-cycle ops issued back to back
within a slice.

.. list-table::
   :header-rows: 1

   * - Figure (top bench, ``FIGURE`` line)
     - Target
   * - ``sustained_picks_per_cycle``
     - at least 6.0
   * - ``peak_picks_per_cycle``
     - at least 8
   * - ``local_dependent_gap_cycles``
     - at most 1 (also measured by the slice bench)
   * - ``remote_dependent_gap_cycles``
     - at most 4

The two gap figures are defined in the interface specification, section
Wakeup, select and issue.


Slices and op classes
---------------------

Each slice is one issue port. Its port class is fixed by its position, so the
eight slices are identical and differ only in what the top steers to them.

======  ===================  ===========================  ==========
Slice   Instance             Port class                   Issue port
======  ===================  ===========================  ==========
0 to 3  ``u_slice0`` to 3    ALU                          0 to 3
4       ``u_slice4``         LOAD (load port 0)           4
5       ``u_slice5``         LOAD (load port 1)           5
6       ``u_slice6``         STORE                        6
7       ``u_slice7``         COMPLEX (multiply, divide)   7
======  ===================  ===========================  ==========

Eight op classes (a 3-bit code) map onto these four port classes, as listed in
the interface specification, section Parameters and encodings. The top keeps a
4-bit predicted latency for each op class and attaches it to each micro-op at
steering. The only strap, ``cfg_load_port``, tells slices 4 and 5 which nine of
the 18 load slots they own. The slice registers it before use, so it takes
effect one clock after the strap settles, which is well inside any reset.


Entry
-----

An entry is held in flops. Its fields are listed below.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
   * - valid
     - 1
     - allocation, completion
   * - op class
     - 3
     - allocation
   * - destination valid
     - 1
     - allocation
   * - destination tag
     - 9
     - allocation
   * - predicted latency
     - 4
     - allocation
   * - payload
     - 32
     - allocation
   * - source tag (two)
     - 2 x 9
     - allocation
   * - source countdown (two)
     - 2 x 4
     - wakeup
   * - source woken (two)
     - 2 x 1
     - wakeup, verdict
   * - source poison (two)
     - 2 x 1
     - verdict, wakeup
   * - source dependence vector (two)
     - 2 x 18
     - wakeup, verdict
   * - picked
     - 1
     - select, verdict
   * - missed
     - 1
     - verdict, fill
   * - miss identifier
     - 3
     - verdict
   * - replayed-once
     - 1
     - fill
   * - load slot (within its port, 0 to 8)
     - 4
     - select
   * - slot held
     - 1
     - select, verdict
   * - completion countdown
     - 4
     - select
   * - request
     - 1
     - every cycle
   * - producer index (two)
     - 2 x 5
     - allocation
   * - producer valid (two)
     - 2 x 1
     - allocation
   * - **total**
     - **144**
     -

The class, destination with its valid bit, latency, payload, source tags and
producer indices (79 bits) load only at allocation, so they sit behind one clock gate per entry.
The gate is open while the entry is free, because the write enable comes too
late for the gate. The request bit is the entry's request for the next cycle,
formed one cycle ahead so that select starts from a flop. The entry's own
dependence vector is not stored. It is the OR of its sources' vectors and, for
a picked load, its own slot bit while the slot is held. The completion
countdown is loaded with the latency at the pick and reaches zero when the
latency has passed.

The age matrix keeps one bit for each pair of entries, N(N-1)/2 in all,
because the order of j against i is the complement of i against j. Outside the
entries the slice holds the six dispatch lane registers (420 flops), the input
registers of ``bc_in_`` and ``done_in_``, the output registers of ``bc_out_``,
``iss_``, ``done_out_`` and ``occ_``, the strap register and a busy bit for
each of its nine slots, 882 flops in all. ``ver_`` and ``fill_`` are not
registered in the slice.

=======================================  ===========  =====================
Flops                                    24 entries   32 entries (estimate)
=======================================  ===========  =====================
entries (144 each)                       3,456        4,608
age matrix                               276          496
port registers and slot busy bits        882          882
**slice**                                **4,614**    **5,986**
per scan chain (eight chains)            577          749
=======================================  ===========  =====================

The 24-entry column matches the 4,614 registers of the slice's synthesis in
run c06.

The compares dominate the logic. Every waiting source compares its tag with
15 others each cycle (seven remote picks and eight completions), and so do the
12 sources of the lanes in their write cycle. Each lane source also compares
with the destination tags of the valid entries and of the older lanes of its
group that write a destination, to find its producer. At 24 entries that is 900 wakeup compares and 303
allocation compares of nine bits. Each source in turn decodes its producer
index against the grant vector. The slice came to 36,508 cells at 24 entries
with the winner's tag compared in every source (run s03) and to 45,131 cells
with the producer index and the dispatch registers (run s05). Size gives the
count against the target.


Pipeline
--------

Cycle numbers below count edges of the core clock as the interface
specification does. A micro-op sent by rename in cycle D is steered in D+1,
driven on ``dsp_`` in D+2 and taken into the slice's dispatch registers at the
end of that cycle, written into an entry at the end of D+3 (its write cycle),
and picked in D+4 at the earliest. An op picked in cycle P leaves its slice in
P+1 and appears on ``iss_`` in P+2, so a micro-op reaches ``iss_`` in D+6 at
the earliest.

The dispatch registers were added because the six-lane write and the
write-cycle compares took 600 to 650 ps after the ``dsp_`` pins, against the
400 ps that the slice's side of a hop allows. No target limits the dispatch
latency.

Dispatch and steering
~~~~~~~~~~~~~~~~~~~~~

The top registers ``disp_`` at the north edge. In D+1 the steering stage does
three things for each lane:

- looks up the predicted latency of its op class,
- compares each not-ready source with the relay's completions of this cycle
  and the last, and marks a match ready,
- chooses the slice.

The slices of a port class are ranked by free entries, most first and the lower
slice number first on a tie. The k-th micro-op of that class in lane order
(counting from 0) goes to the first slice in rank order whose running sum of
free entries exceeds k. A slice therefore never gets more lanes than it has
free entries, and because rename holds no more credits than the class has free
entries, every lane finds a slice. The top keeps a free count per slice,
lowered by the lanes it steers and raised by the completions it sees on
``done_out_``.

In D+2 the top drives the six-lane dispatch bus ``dsp_`` to all eight slices,
with ``dsp_valid`` raised only on the lanes for that slice. Each slice
registers the bus at its input.

Allocation
~~~~~~~~~~

In D+3 the slice writes the registered lanes into free entries, the k-th valid
lane into the k-th free entry by index. An entry is free only if it is not
valid in that cycle, so an entry freed by a completion is written at the
earliest one cycle later. Every entry has a six-way write port, because the top
may send all six lanes to one slice. The age matrix is written at the same
edge, making the new entries younger than every valid entry and ordered among
themselves by lane.

In the write cycle each not-ready source of a lane finds its producer. It
compares its tag with the destination tags of the valid entries and of the
older lanes of its group, and the entry that matches is stored as the
source's producer index with a valid bit. At most one can match, because rename
gives a tag to a new producer only after the completion of the tag's last
producer, and that completion frees its entry. A source whose producer is in
another slice, or has completed, stores no index.

In the same cycle the lane compares with the wakes of that cycle, as the
entries do: the grant of its producer's entry, and by tag the registered
``bc_in_`` and ``done_in_``. A consumer sent one cycle after its producer is in
its write cycle when the producer is picked at the earliest, so it still
follows it by L cycles.

A pick in D+2, while the lane is on its way into the dispatch registers, is
seen neither by the lane nor by the entries. The consumer then stores the
index of a producer that has already been picked and is woken by the
completion. For a single-cycle producer picked in D+2 the consumer is picked in
D+7 instead of D+4. Behind a load that hits, it is picked in D+15 instead of
D+6. Picks in D and D+1, before the lane reaches the slice, are likewise
covered only by the completion. No throughput target depends on these cases,
and the two gap figures are measured with the consumer in its entry or its
write cycle.

Wakeup and select
~~~~~~~~~~~~~~~~~

A waiting source is woken in one of three ways.

- Local pick. The grant of the entry named by the source's producer index
  wakes the source and loads its countdown with L-1. The grant counts only
  while the age matrix holds that entry as older than the source's own entry.
- Remote pick. A tag match with one of the seven registered remote picks loads
  max(L-4, 0).
- Completion. A tag match with one of the eight registered completions makes
  the source ready at once, with an empty vector.

Either pick wake sets the source woken and stores the broadcast's dependence
vector. Only a source that is not woken can be woken, so a ready source is
never reloaded.

The age check keeps a stale index from firing. Once a producer completes, its
entry can be written again, and the new occupant is always younger than every
valid entry, including the consumers that still hold the index. Its grant
therefore never wakes them, and they are woken by the producer's completion.
Live sources are not compared with the tags of new lanes, because within a
slice a consumer is never written before its producer (lane order and cycle
order are program order, and no op changes entry).

A woken countdown steps down by one a cycle until it reaches zero. An entry
requests when it is valid, not picked and not missed, both of its sources are
woken with zero countdowns, and, for a load, the slot rule below allows it. The
request is registered, so it is formed from the next state of the entry.
Select grants the oldest requesting entry through the age matrix. The grant
wakes the local consumers in the same cycle, and the winner's latency and
vector are multiplexed to them.

This single-cycle loop (request flop, age select, the grant's AND-OR into each
source, the winner's latency and vector, and the countdown load) is the
critical path of the design. The winner's tag is not compared in the loop.
After placement at run s05 the worst loop path has 98.4 ps of slack at SS,
with 8.0% SLVT cells in the slice against the 25% limit.

A pick whose vector meets a miss verdict of the same cycle wakes nobody and is
not broadcast, and a lane in its write cycle does not request on it either.
The check is made once, on the winner's vector, to keep the verdict out of
every source's wake.

Issue
~~~~~

The winner's record is loaded into the slice's ``iss_`` register (P+1) and
from there into the top's issue register at the south edge (P+2), which drives
``iss_``. A load also leaves its slot within its port on ``iss_slot``. The top
keeps it for the report four cycles later and drives it on the block's
``iss_slot`` for load port p (issue port 4+p), so the execution side can tie a
vector bit to the load whose report names it.

Remote wakeup
~~~~~~~~~~~~~

A pick passes three registers on its way to another slice: the sending
slice's output register, the relay register in the spine and the receiving
slice's input register.

=====  ====================================================================
Cycle  Producer in slice A, consumer in slice B
=====  ====================================================================
P      A picks the producer, A's own dependents load L-1
P+1    the pick is in A's ``bc_out_`` register
P+2    the relay register in the spine drives it on ``bc_in_`` of B
P+3    B's input register holds it, B's sources compare and load max(L-4, 0)
P+4    B picks the consumer at the earliest (for L up to 4)
=====  ====================================================================

A local dependent is therefore picked L cycles after its producer and a remote
one max(L, 4) cycles after. The extra cycles of the remote path are the price
of registered slice ports. They keep the slice's timing independent of where
it is placed, and each hop fits one cycle (see Budgets).

Completion and credits
~~~~~~~~~~~~~~~~~~~~~~

An op is complete when it has been picked and not cancelled, its predicted
latency has passed, and its vector is empty. Each slice reports at most one
completion a cycle, oldest first, on ``done_out_``, and frees the entry. The
relay registers the eight completions and sends those of ops with a
destination to every slice on ``done_in_`` and to rename on ``disp_done_``.
The credit unit returns one credit of the slice's port class in the same
cycle for every completion. After reset the top returns the whole capacity, as
the interface specification states in section Dispatch and credits.

Stores, and any other op that writes no register, are sent with
``disp_dst_valid`` low. Such an op is no producer. Its entry is never chosen as
a lane's producer, its pick is not broadcast and wakes no local source, and its
completion frees the entry and returns the credit but reaches no compare.
Rename may leave its tag field at any value, even the tag of a producer in
flight, so the valid bit has to gate every place where a destination tag is
matched.

A completion must reach every consumer, wherever the consumer is in the
dispatch pipeline. Let the completion be on ``disp_done_`` in cycle R.

- A micro-op sent in R+1 or later must be sent with the source ready. Rename's
  ready table takes the completion at the end of R. Nothing in the scheduler
  compares a completion with a micro-op sent after it, so a source sent not
  ready then would never be woken.
- A micro-op sent in R is in steering in R+1 and one sent in R-1 is there in R.
  Steering holds the relay's completions of this cycle and the last, so both
  see it.
- A micro-op sent in R-2 is in its write cycle in R+1, when the slice compares
  the registered completion.
- A micro-op sent in R-3 or earlier is in its entry by R+1.

The dispatch registers moved the write cycle one cycle later, and the case list
still closes: the cycle in which a lane sits in no compare (R+1 for a micro-op
sent in R-1) is covered by steering.

Rename must not give a tag to a new producer before the cycle after it has
seen the completion of the tag's last producer, or a late compare could wake a
consumer of the new producer.


Speculation, cancel and replay
------------------------------

With the load latency of 4 held after reset, a load's dependents are picked
from P+4 on, before its hit or miss is known. Its verdict is applied four
cycles later.

=====  ====================================================================
Cycle  Load picked in P
=====  ====================================================================
P      pick, slot allocated, broadcast with the slot's bit
P+1    slice ``iss_`` and ``bc_out_`` registers
P+2    on ``iss_``
P+4    earliest pick of a dependent, local or remote
P+6    hit or miss report on ``ld_``, registered at the east edge
P+7    the top matches the report to the slot and merges any early fill
P+8    verdict on ``ver_`` of every slice, applied at the end of the cycle
P+9    the slot may be allocated again
=====  ====================================================================

Every op picked from P+4 to P+8 that depends on the load is speculative.

Load slots
~~~~~~~~~~

A slot is allocated at the load's pick and held through the cycle in which its
verdict is applied, P to P+8, which is nine cycles. A load port that picks a
load every cycle therefore has nine loads in flight, so each load port owns
nine slots and the dependence vector has 18 bits. With eight slots a port
could pick only eight loads in nine cycles, and a stream of four ALU ops and
two loads a cycle would sustain 4 + 2 x 8/9 = 5.78 picks a cycle, short of six.
The verdicts act in the cycle they reach the slice to keep this life at nine
cycles. A registered verdict would need ten slots and a 20-bit vector.

Because the request is registered, a load's request for the next cycle is
formed before this cycle's grant is known. A load requests in the next cycle
when one of the following holds in this one:

- two or more of its port's slots are free,
- one slot is free and no load requests,
- a verdict for one of its port's slots is applied.

Only loads go to a load slice, and its oldest request is always granted, so the
rule never lets a load be picked with no free slot. It never holds a load back
while a slot will be free in the next cycle either. At a pick every cycle the
port has one free slot and one verdict each cycle, and the third case keeps the
picks going. Every held slot has a verdict eight cycles after its pick, so the
port cannot run out of slots for good.

Dependence vector
~~~~~~~~~~~~~~~~~

A pick broadcast carries the producer's vector, with its own slot bit added
for a load. A woken source keeps that vector. The entry's vector is the OR of
its sources' vectors and, for a picked load, its own slot bit, which stays
until the verdict. A load with ready sources is therefore never complete before
its hit, and a miss always finds it still in its entry.

Verdicts
~~~~~~~~

At the end of P+8 the slices apply the verdict for the slot.

- On a hit the slot's bit is cleared everywhere.
- On a miss every source whose vector holds the slot is reset (countdown
  cleared, not woken, poison set). An entry that was already picked loses its
  picked bit and requests again once its sources are woken again. The load
  itself keeps its entry, sets its missed bit with the miss identifier from
  the report, and stops requesting.

``ver_`` and ``fill_`` are not registered in the slice. The top drives them
from its spine registers and the slice applies them in the cycle they arrive.
The verdict acts at that one edge on everything that holds a vector: the
entries, the wakes computed in P+8 (including those of the lanes in their
write cycle), the ``bc_out_`` registers, the relay and the ``bc_in_``
registers. A
broadcast in flight that holds a missed slot is dropped, and a hit clears the
bit in passing. No copy of the slot's bit is left after that edge, so the slot
can be allocated again in P+9. The issue registers are not cleared, so ops
picked from P+4 to P+7 leave with the bit set whatever the verdict. The
execution side judges each op once, as it arrives on ``iss_``, against the
last report for each slot in its vector, and keeps that report until the
slot's next load is on ``iss_``. That load arrives in P+11 at the earliest,
one cycle after the last op that can carry the old bit. A report never cancels
an op that is already executing, so an op that arrived with a stale bit of a
hit slot is not discarded when the slot's next load misses.

Fill merge
~~~~~~~~~~

The load pipe may send the fill for an identifier in the cycle of the miss
report that names it or later, never before. A fill that reached the slices no
later than the verdict would find no load holding its identifier, and the load
and its dependents would wait for ever. The top therefore merges such a fill
into the verdict as ``ver_filled`` (miss, already filled), and the slice
re-arms the load at once. Later fills go to the slices on ``fill_valid`` and
``fill_id`` and re-arm the missed load that holds the identifier.

Replay
~~~~~~

A re-armed load sets its replayed-once bit and requests again. On that pick it
broadcasts a latency of max(L, 9) instead of L. Its verdict is applied at the
end of P'+8, where P' is the replay pick. A local dependent loads 8 and reaches
zero at the end of P'+8, and a remote dependent loads 5 at the end of P'+3 and
also reaches zero at the end of P'+8. Both are picked in P'+9 at the earliest,
after the verdict, so the dependents of a replayed load are never cancelled by
it a second time. At the load latency of 4 this costs the replayed load's
dependents five cycles.

Poison
~~~~~~

Poison marks a source that waits on a missed load. It is set when a miss
resets the source and cleared when the source is woken again. The slice counts
its entries with a poisoned source on ``occ_poison``, and the top shows the
count in the occupancy registers.

Model checking
~~~~~~~~~~~~~~

The replay rules (picks, verdicts, fills, completions and credits) are checked
in two Murphi models at the smallest size at which they collide, before the
slice's replay logic is written. The models are in ``model/murphi`` and run by
``make model``, outside CI.

- The message model covers the load pipe's reports and fills. A message that a
  state does not expect, such as a fill before its miss report, is an error.
- The pipeline model follows the slice and the relay cycle by cycle, with all
  their tables and the relay stages. It checks that no op completes while its
  vector holds an unresolved slot, that every dispatched op completes once its
  fills arrive, and that no slot is allocated while a copy of its bit remains.

Both models hold on the frozen design, with the dispatch register, the second
fill register and the destination valid bit (229,463 and 48,152 states). Each
of 16 planted faults breaks a property. The choices that writing them forced
are all rules of the interface specification:

- A verdict marks a load missed only while the load is picked and owns the
  verdict's slot. A load cancelled and picked again holds a new slot.
- A fill re-arms only a load that was missed before its edge, so the top folds
  a fill of the report's own cycle into the verdict.
- A miss identifier is free for a new report from the cycle after its fill.
- Rename counts a completion at the end of its ``disp_done_`` cycle. Steering
  compares with the relay's completions of this and the last cycle, and a lane
  in its write cycle with ``done_in_``.
- The destination valid bit gates the producer search, the relay's completions
  and ``bc_out_``.
- At one edge a completion comes before a local pick and a local pick before a
  remote one, and a pick or broadcast that meets a miss at that edge wakes and
  poisons nobody.

*Models of the replay rules* gives the programs, properties, results and what
each model leaves out.


Clocks and modes
----------------

The design has two modes, functional (``func``) and scan shift (``shift``).

==================================  ======  ==================================  ========
Clock                               Mode    Source                              Period
==================================  ======  ==================================  ========
``clk_core``                        both    port                                1.25 ns
``clk_fabric``                      func    port, asynchronous to the core      2.0 ns
``shift_ph0`` to ``shift_ph3``      shift   phase registers on ``clk_core``     5.0 ns
==================================  ======  ==================================  ========

=====  =============  ===========  ==============================================
Mode   ``scan_mode``  ``scan_en``  Slice ``clk``
=====  =============  ===========  ==============================================
func   0              0            ``clk_core``
shift  1              1            ``shift_ph<k>`` for slices k and k+4
=====  =============  ===========  ==============================================

Shift phases
~~~~~~~~~~~~

Shift runs at 200 MHz in four phases a quarter period apart, so that only two
slices switch at each edge and the simultaneous switching stays within the
package's budget. Each phase comes straight from a register of its own on
``clk_core``, so it is free of glitches and can rest low. Each phase has a
period of four core cycles, is high for half of it, and rises one core cycle
after the phase before. The four registers step through the states below
(phases 3 to 0).

==========  ===========================  ==========================================
State       Next state                   Meaning
==========  ===========================  ==========================================
0000        0001 if starting, else 0000  at rest
0001        0011                         first period of a burst, phase 0 risen
1001        0011                         later period, phase 0 risen
0011        0110                         phase 1 risen
0110        1100                         phase 2 risen
1100        1001 if running, else 1000   phase 3 risen
1000        0000                         phase 3 falls, end of the burst
==========  ===========================  ==========================================

"Running" is ``scan_mode`` and ``scan_en`` both high. "Starting" is running
with the scan enable register high at this edge and the one before. So a
burst always runs whole periods from phase 0 to phase 3, and the phases rest
low between bursts and in func mode. The registers are cleared by the core
reset in func mode only, because in shift mode phase 0 clocks the reset
synchronizer.

The scan enable register drives every scan-enable pin of the top and the
slices, the clock gates' test enables included. Its tree reaches some 40,000
pins and takes about 2 ns at SS, longer than a core cycle, so it starts at a
register and not at the port. The register takes "running" at each edge while
the phases are at rest (0000, 1000) and at the edge after each E3 (1100), and
holds 1 within a period. It therefore changes only at an edge at which no
phase rises, and no phase rises at the next edge either, so the tree has two
core cycles to every pin. The constraints give it exactly that, as a
multicycle path, and the shift-mode check asserts it at every slice's pin. A
burst's first E0 comes two core edges after ``scan_en`` is first sampled high.

The tester sees the phase on ``scan_phase``, a register on the top's core clock
that toggles at every rising edge of ``shift_ph0``. Without it the tester could
not tell which of four core edges captures ``scan_in``. The protocol at the
ports is given in the interface specification, section Scan shift.

=============  ================  ==========================  ==============
Phase          Rising edge (ns)  Flops                       Floorplan row
=============  ================  ==========================  ==============
``shift_ph0``  0                 slices 0 and 4, the top     first (north)
``shift_ph1``  1.25              slices 1 and 5              second
``shift_ph2``  2.5               slices 2 and 6              third
``shift_ph3``  3.75              slices 3 and 7              fourth (south)
=============  ================  ==========================  ==============

Clock muxes
~~~~~~~~~~~

A clock mux in front of each slice, selected by ``scan_mode``, passes
``clk_core`` in func and the slice's phase in shift. Slices k and k+4 share a
phase and form one row of the floorplan. Two more muxes put the top's own core
and fabric flops on ``shift_ph0`` in shift. Each core mux is an AND gate on
``clk_core``, closed by ``scan_mode``, and an AND-OR cell that adds the phase.
``scan_mode`` may therefore change only while ``clk_core`` is low and the
phases are at rest. Both inputs are then low and no slice sees an edge. The
constraints check ``scan_mode`` at each AND gate as a clock gating check
against the low phase of ``clk_core``. A capture between two bursts is a
func-mode cycle, and it leaves the phase registers at rest, so the next burst
starts with phase 0 in every slice.

``clk_fabric`` is asynchronous to ``clk_core`` and may be at either level
when ``scan_mode`` changes, so the fabric mux's AND gate is opened by a
set-reset release register (DFFASRHQNx1) instead. ``scan_mode`` clears it
asynchronously, which closes the gate at once and at most cuts a high phase of
``clk_fabric`` short. With ``scan_mode`` low the register is set while
``clk_fabric`` is low, through its asynchronous set, and again at each falling
edge through its clock. A fall of ``scan_mode`` while ``clk_fabric`` is low
therefore opens the gate before the next rising edge, and one while it is high
keeps the gate shut until it falls, so the fabric-side registers neither gain
nor lose a rising edge at either level. In shift mode the gate stays
closed whatever ``clk_fabric`` does, a clock stopped at either level
included, and the fabric registers take phase 0. The set and the clear race a
rising edge of ``clk_fabric`` only if one comes within about 400 ps of the
change, which the interface excludes.

Clock gating
~~~~~~~~~~~~

Clock gates (ICGx1) sit on the payload and tag registers of each entry, which
load only at allocation, and on the top's register banks. Their test enable is
the scan enable register (Shift phases), so every gate is open at every shift
edge. Clock gates, clock muxes and synchronizers are wrapper modules.


Scan
----

Every flop is a scan flop with a synchronous reset, because ASAP7 has no scan
flop with an asynchronous one. Each slice has eight chains, equal in length
within 5% (about 577 flops each at 24 entries, so within about 28 flops).

Top chain j runs from ``scan_in[j]`` through the top's segment j, then chain j
of slices 0, 4, 1, 5, 2, 6, 3 and 7, to ``scan_out[j]``. The order follows the
phases, so each chain crosses a phase three times (0 to 1, 1 to 2, 2 to 3), and
never from a phase to an earlier one.

Lockup latches
~~~~~~~~~~~~~~

Every crossing has a lockup latch (DLLx1) that is open while the launching
phase is low. Without it, a flop on phase k+1 would capture 1.25 ns after the
last flop on phase k had launched its new bit, and the bit that flop held
before would be lost. With the latch, for a launch at time t on phase k:

- the latch closes at t and holds the old bit,
- phase k+1 captures that old bit at t+1.25 ns,
- the latch opens at t+2.5 ns, when phase k falls, and passes the new bit,
- phase k+1 captures the new bit at t+6.25 ns.

The hold margin at the capture is therefore 1.25 ns, and the new bit has
3.75 ns, less the latch delay, to arrive. There are 24 latches in all, three on
each of the eight chains, placed in the top. Only the shift-mode constraints
see these paths.

Flops not scanned
~~~~~~~~~~~~~~~~~

- The four phase registers, because they make the shift clocks and must keep
  running while the chains shift.
- The ``scan_phase`` register, which must keep toggling while the chains shift.
- The first stage of each reset synchronizer, so that only the second stage
  loads its output and the synchronizer keeps its settling time. The second
  stage is scanned.
- The scan enable register and its copy one edge later, because they decide
  whether the chains shift.
- The release register of the fabric clock mux, which has an asynchronous
  set and clear and must follow ``scan_mode`` in both modes.


Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and active low at the top.
Each goes through a two-stage synchronizer in its own domain and is
synchronous from there on. The synchronized core reset drives ``rst_n`` of
every slice, which is synchronous to the slice's ``clk``.

A reset of one domain clears that domain alone. No port accepts a transfer
while the logic behind it is in reset. The core reset holds back credits,
issue and completions, and the fabric side answers core-register accesses with
ERROR while it sees the core in reset. The AHB-Lite crossing is a four-phase
request and acknowledge handshake whose flops on each side are cleared by
either reset, the other side's through a synchronizer, so that an access cut by
one reset is neither performed late nor repeated.

The two sides must agree on which accesses a core reset cut, whatever its
width. The core reset status therefore goes to the fabric side and back. The
status is held for three core cycles after the reset and then until its echo
returns, so that the fabric side sees every reset. The core side of the
handshake stays cleared until the echo has fallen again. By then the fabric
side has answered every access that the reset cut with ERROR and dropped its
request, so the core side never takes a request raised before the fabric side
saw the reset, and an access answered ERROR is never performed. The port-level
rules are in the interface specification, section Resets.


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a 1:2 rectangle (width to height) at 52% starting utilization,
kept low because the design is wire-bound. The outline is derived from the
synthesized netlist of the frozen RTL at 24 entries (run c06), with the growth
of the flops that become scan flops added, and a 1.08 um margin (four rows)
around the core. It is the outline at RTL freeze, and the sign-off limits hold
the die to it (12,775 um² at most).

==============================  ======================
Item                            Run c06
==============================  ======================
cells after synthesis           45,344
cell area after synthesis       6,012.1 um²
scan flops                      4,614
area added by scan flops        336.4 um²
core at 52%                     77.76 x 157.68 um
die                             79.92 x 159.84 um
==============================  ======================

The plan's first estimate, 62 x 124 um from 26,000 cells, was too small by the
cells that the slice took over its target (see Size). After placement the
utilization is 57.0%, with the buffers of timing repair and the tap cells. The
placer keeps the 24 request flops together on the west side of the entry
array, 30 to 70 um south of the age matrix, so no region or padding is set for
the wakeup loop.

.. figure:: images/iq_slice_cells.png
   :alt: Placed slice with its cells coloured by group

   The placed slice (``make slice-picture-cells``), with the power grid and
   the wiring hidden. Blue is the entry array, red the age matrix and select,
   yellow allocation, green the dispatch lanes, broadcast registers, winner
   mux and issue registers, and magenta the 24 entry clock gates.

The netlist is flat and only flops and clock gates keep their RTL names, so
the picture sorts each logic cell by the registers that reach it and that it
feeds. Allocation is the logic that sees only the valid bits of the entries
and lanes, and the select is the logic after the age matrix that sees no entry
field. The age matrix and select are placed in the north-west, allocation just
south-east of them, and most of the lane and broadcast logic along the east
edge, next to the slice pins.

Slice pins
~~~~~~~~~~

Every slice port is on the slice's east edge, which faces the spine in both
columns (see Top). The interface specification's port list gives 933 pins.
They are spread evenly along the 159.84 um edge, about 0.17 um apart, and
alternate between M4 and M6, with M6 taken only outside the reserved bands.
The edge offers 3,330 M4 tracks at the 48 nm pitch, so the pins fit with room
to spare.

The pins follow the data flow from north to south: ``dsp_``, ``bc_in_``,
``bc_out_``, ``done_in_``, ``done_out_``, ``ver_``, ``fill_``, ``iss_``,
``occ_``, the strap, scan, clock and reset. A lane's or a slice's fields stay
together. The ``dsp_`` pins take the northern 70 um of the edge, and the
``ver_`` and ``fill_`` pins sit between about 21 and 29 um above the slice's
south edge, with ``iss_`` below them.

In the slice, bands of M6 that make up a third of its tracks (about 830 of
2,497 over 159.84 um) are kept free of wiring for the top, and the slice
abstract shows them open. They carry the top's horizontal wiring across the
slice: the turns of the vertical buses on M7 towards the spine, the load-pipe
signals from the east edge, and the AHB-Lite and test signals from the west
edge.

Top
~~~

The top places the slices in two columns of four beside a central spine, with
channels of at most 10 um between the slices of a column. The slice has its
pins on its east edge, so the west column is placed as drawn and the east
column is mirrored, which turns every pin edge towards the spine.

============  =======  =====  ===========
Instance      Column   Row    Orientation
============  =======  =====  ===========
``u_slice0``  west     1      R0
``u_slice1``  west     2      R0
``u_slice2``  west     3      R0
``u_slice3``  west     4      R0
``u_slice4``  east     1      MY
``u_slice5``  east     2      MY
``u_slice6``  east     3      MY
``u_slice7``  east     4      MY
============  =======  =====  ===========

Rows are numbered from the north. The spine, 40.014 um wide, holds the top's
logic and its vertical buses. With the frozen slice outline, 5.4 um
channels, a row band of 4.32 um at the north and south ends and a 1.08 um
margin, the die comes to 2 x 79.92 + 40.014 + 2.16 = 202.014 um by
4 x 159.84 + 3 x 5.4 + 8.64 + 2.16 = 666.36 um (134,615 um², the top's outline
at RTL freeze).

At the most loaded section of the spine, near the south edge, about 1,450 wires
run vertically: the dispatch bus (414), the relayed picks and completions
(336), the verdicts and fills (48) and the issue records of all eight slices
(656, with the slots of the load slices). A 40 um spine has about 833 M5 and
625 M7 tracks, and its own logic needs part of them. The top therefore spreads
its buses on M7 over the slices, which route only to M6 and add about 2,490
free M7 tracks.

Between the north and the south row, pins of the same kind are
3 x 164.7 = 494 um apart. A register that drives all eight slices therefore
reaches at least about 250 um from the middle of its loads, and the dispatch,
relay and issue registers are placed by the placer between their sources and
loads. On the stand-in floorplan of run t02 the placer put them near the
middle of the spine.

The tightest hop is the verdict fan-out, because ``ver_`` and ``fill_`` act in
the cycle they arrive (see Budgets). The ``ld_`` pins are in the east channel
between rows 2 and 3, so the verdict registers sit near the middle of the die.
From there the longest wire runs to the ``ver_`` pins of slices 3 and 7, about
300 um down and 15 um across. If the registers are placed at the middle of the
``ver_`` pins instead, the longest wire is about 265 um. These lengths are
estimates until the top is placed on the slice's own abstract.

============  ===========================================================
Top edge      Ports
============  ===========================================================
north         ``disp_`` in and out (rename)
south         ``iss_`` (register-file read)
east          ``ld_`` (load pipe)
west          ``ahb_``, ``scan_``, ``clk_core``, ``clk_fabric``,
              ``rst_core_n``, ``rst_fabric_n``
============  ===========================================================

Layers
~~~~~~

=======  =============================================================
Layer    Use
=======  =============================================================
M1, M2   cell rails, local wiring
M3       slice and spine signals
M4       slice signals and pins
M5       slice and spine signals, vertical slice straps
M6       slice signals and pins, horizontal slice straps and the
         slice's supply pins, a third of the tracks over each slice
         left to the top
M7       top signals, vertical top straps onto the slices' M6 pins
M8, M9   top power only, bumps on M9
=======  =============================================================


Power grid
----------

The slice has M1 and M2 rails along the rows, vertical straps on M5 and
horizontal straps on M6, outside the reserved bands. The M6 straps are the
slice's supply pins.

The top drops the supplies onto those pins with vertical M7 straps. M8 and M9
carry power alone. Bumps sit at a 40 um pitch over the whole top, alternating
VDD and VSS, and each is a feed point on the M9 strap of its net beneath it.
On the die of 202.014 by 666.36 um that is a grid of 5 by 16 bumps, 40 of
each net, with 336 VDD and 360 VSS feed points on the straps under their pads
(run t11).


Budgets
-------

Clock
~~~~~

The core clock has 1,250 ps. Setup is checked at SS (0.63 V, 100 C) with 40 ps
of uncertainty and a 5% derate on cells and nets, so a register-to-register
path may take about 1,210 / 1.05 = 1,150 ps before derate, including the
clock-to-output and setup of its flops. Hold is checked at SS and FF with 8 ps
of uncertainty, in both modes.

Top ports
~~~~~~~~~

The external delays are measured from the mean clock arrival at the port
registers. The time left inside is the period less the external delay and the
uncertainty.

=============================  ============  ========  ============
Ports                          Clock         External  Left inside
=============================  ============  ========  ============
``disp_`` inputs               clk_core      550 ps    660 ps
``disp_`` outputs              clk_core      550 ps    660 ps
``iss_`` outputs               clk_core      500 ps    710 ps
``ld_`` inputs                 clk_core      625 ps    585 ps
``ahb_`` inputs and outputs    clk_fabric    900 ps    1,060 ps
=============================  ============  ========  ============

Slice ports
~~~~~~~~~~~

Each hop between the top and a slice is a single-cycle path between two
registers. For every port but ``clk``, ``ver_`` and ``fill_``, the top's side
(its register, the spine wire and the slice pin) gets 850 ps and the slice's
side 400 ps, so the slice constraints set 850 ps input and output delays. That
leaves the slice 360 ps after uncertainty between a pin and its port register.

``ver_`` and ``fill_`` are not registered in the slice, because a registered
verdict would lengthen a slot's life (see Load slots). Their top side is held
to 600 ps, which leaves the slice 650 ps, or 610 ps after uncertainty, to
apply them to the entries, the wakes, the requests and the broadcast
registers. On the stand-in floorplan of run t02 the verdict register's path to
the farthest ``ver_`` pin, about 260 um, arrived at 492 ps at SS with the 5%
derate, after placement with estimated wires and ideal clocks. At the same
rate of about 1.6 ps per um, the 265 to 315 um of the s05 floorplan come to
about 510 to 590 ps, an estimate with little margin. Flat timing across the
hierarchy checks the whole hop.

The split was set again from measured slack once the top's repairs changed.
On the global routes of runs c13 (slice) and t17 (top, with the slice's 1.0
timing view), the slice's own slack at each group of ports was read against
the slack of the whole hop at the top, whose difference is the slack left on
the top's side of the budget.

=============  ==========  ===========  ===========  =========
Ports          Top side    Slice side   Delay, 1.0   Delay now
=============  ==========  ===========  ===========  =========
``dsp_``       -32.2 ps    +94.9 ps     850 ps       850 ps
``done_in_``   -52.7 ps    +134.3 ps    850 ps       850 ps
``bc_in_``     +38.1 ps    +25.8 ps     850 ps       850 ps
``ver_``       +24.8 ps    +21.1 ps     600 ps       600 ps
``fill_``      +52.8 ps    +63.7 ps     600 ps       600 ps
``bc_out_``    +403.1 ps   +39.9 ps     850 ps       670 ps
``done_out_``  +94.3 ps    +42.9 ps     850 ps       820 ps
``iss_``       +61.3 ps    +21.8 ps     850 ps       830 ps
``occ_``       +77.3 ps    +37.9 ps     850 ps       830 ps
=============  ==========  ===========  ===========  =========

Where the top's side kept at least 40 ps more than the slice's, half the
difference went to the slice, in steps of 10 ps. The slice's outputs leave
its registers for registers in the spine, which the top reaches with time to
spare. ``ver_`` and ``bc_in_``, where the slice's worst paths start, were
already within about 12 ps of an even split.

The dispatch lanes and the completions cross the whole spine at the top and
take 32 and 53 ps more than their 850 ps there, while the slice registers them
at once with about 100 ps to spare. Moving their budget to the top (910 and
940 ps) cost the slice about 1,850 cells and left its hold at +2.5 ps on the
global routes (run c16 against c18), so both stay at 850 ps. The whole hop is
timed at the top with the slice's timing view and in flat timing, where it
meets.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times the power of each workload.
Sign-off reads the drop at the workload's own power, and static drop scales
with current, so the limit there is 3 / 1.25 = 2.4%. The drops of the two
levels add, and they are split as follows, for each workload.

=======  =========================  ======  ==================
Level    Path                       Limit   On a 0.7 V rail
=======  =========================  ======  ==================
top      bumps to the slices' M6    1.8%    12.6 mV
slice    M6 pins to the rails       0.6%    4.2 mV
=======  =========================  ======  ==================


Size
----

==========================================  ==============  =================
Level                                       Target          Synthesis ceiling
==========================================  ==============  =================
``iq_slice``                                26,000 cells    52,000 cells
``iq_top``, own logic                       15,000 cells    30,000 cells
placed in all (8 x 26,000 + 15,000)         223,000 cells
==========================================  ==============  =================

The number of entries per slice (``ENTRIES``) sets the slice's size. It may be
24 to 36, and it is set to the count that brings the slice nearest 26,000
cells. At the planned 32 entries the first synthesis gave 54,841 cells (run
s01), so ``ENTRIES`` is 24, the floor.

=====================================  =====================================
``ENTRIES``                            24
slice cells after synthesis            45,344 (run c06), 36,508 before the
                                       timing changes (run s03)
against the 26,000-cell target         19,344 over (74%)
against the 52,000-cell ceiling        6,656 under
slice outline at 52%                   79.92 x 159.84 um
=====================================  =====================================

The plan estimated about 30,000 cells at 24 entries. The s03 netlist was
already 36,508 cells, mostly in the tag compares, the six-lane write and the
source state, and a synthesis at a relaxed clock needed about as many, so the
excess comes from the function. The changes that closed the slice's timing
added about 8,600 cells, most of them in the producer-index wakeup: the
allocation compares of each lane source with every entry and the older lanes,
the six-way write of the indices, and the decode of each index against the
grant. Nothing was cut or padded to approach the target.

With eight slices of 45,344 cells and the top's 11,032 after synthesis (runs
c06 and t11), the block comes to about 373,800 cells before placement, against
the 223,000 of the plan. The die grows from the plan's 180 by 530 um to
202.014 by 666.36 um.


Power workloads
---------------

IR drop is signed off at each level for two workloads.

- The functional power virus keeps every slice full and picking every cycle,
  with a miss every 16 cycles. It is the virus run of each bench.
- Continuous shift moves random data through every chain, four phases a
  quarter period apart. It is the shift run of each bench.
