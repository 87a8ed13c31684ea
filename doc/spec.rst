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
the 18 load slots they own.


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
   * - **total**
     - **130**
     -

The class, destination, latency, payload and source tags (66 bits) load only at
allocation, so they sit behind one clock gate per entry. The entry's own
dependence vector is not stored. It is the OR of its sources' vectors and, for
a picked load, its own slot bit while the slot is held. The completion
countdown is loaded with the latency at the pick and reaches zero when the
latency has passed.

The age matrix keeps one bit for each pair of entries, N(N-1)/2 in all,
because the order of j against i is the complement of i against j. Outside the
entries the slice holds the input registers of ``bc_in_`` and ``done_in_``, the
output registers of ``bc_out_``, ``iss_``, ``done_out_`` and ``occ_``, and a
busy bit for each of its nine slots, 452 flops in all. The ``dsp_``, ``ver_``
and ``fill_`` inputs are registered in the top.

=======================================  ===========  ===========
Flops                                    24 entries   32 entries
=======================================  ===========  ===========
entries (130 each)                       3,120        4,160
age matrix                               276          496
port registers and slot busy bits        452          452
**slice**                                **3,848**    **5,108**
per scan chain (eight chains)            481          639
=======================================  ===========  ===========

The tag compares dominate the logic. Every waiting source compares its tag with
16 others each cycle (the slice's own pick, seven remote picks and eight
completions), and so do the 12 sources of the six lanes being written. That
gives 1,216 nine-bit compares at 32 entries and 960 at 24, each about ten
cells, or about 12,000 and 9,600 cells. With the six-way write port of every
entry, the select, the countdowns and the vector logic we estimate about
40,000 cells a slice at 32 entries and about 30,000 at 24. Both estimates are
above the 26,000-cell target, which is why the entry count is left open until
the first synthesis (see Size).


Pipeline
--------

Cycle numbers below count edges of the core clock as the interface
specification does. A micro-op sent by rename in cycle D is steered in D+1,
written into an entry at the end of D+2, and picked in D+3 at the earliest.
An op picked in cycle P leaves its slice in P+1 and appears on ``iss_`` in P+2.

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
with ``dsp_valid`` raised only on the lanes for that slice.

Allocation
~~~~~~~~~~

A slice writes its lanes into free entries at the end of D+2. Every entry has a
six-way write port, because the top may send all six lanes to one slice. The
age matrix is written at the same edge, making the new entries younger than
every valid entry and ordered among themselves by lane.

The lanes being written compare their not-ready sources with the same picks and
completions as the entries in that cycle (the slice's own pick and the
registered ``bc_in_`` and ``done_in_``). Without this compare a consumer
written in the cycle of its producer's pick would miss the pick and wait for
the completion, four cycles later.

Wakeup and select
~~~~~~~~~~~~~~~~~

Each waiting source compares its tag with the 16 tags of the cycle.

- A match with the slice's own pick loads the countdown with L-1.
- A match with a remote pick loads max(L-4, 0).
- Either pick match sets the source woken and stores the broadcast's
  dependence vector.
- A match with a completion makes the source ready at once, with an empty
  vector.

A woken countdown steps down by one a cycle until it reaches zero. An entry
requests when it is valid, not picked and not missed, both of its sources are
woken with zero countdowns, and, for a load, its port has a free slot. Select
grants the oldest requesting entry through the age matrix. The winner's tag,
latency and vector go back to the slice's own compares in the same cycle.

This single-cycle loop (request, age select, the winner's tag mux, the 64 tag
compares and the countdown load) is the critical path of the design. It sets
the slice floorplan, which keeps the entry array compact with the select logic
at its centre. We expect it to close at SS only with SLVT cells on its cone, an
estimated 17% of a slice's cells against the 25% limit.

Issue
~~~~~

The winner's record is loaded into the slice's ``iss_`` register (P+1) and
from there into the top's issue register at the south edge (P+2), which drives
``iss_``. A load also leaves its slot on ``iss_slot``, which the top keeps for
the report four cycles later.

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
relay registers the eight completions and sends them to every slice on
``done_in_`` and to rename on ``disp_done_``. The credit unit returns one
credit of the slice's port class in the same cycle. After reset the top returns
the whole capacity, as the interface specification states in section Dispatch
and credits.

A completion must reach every consumer, wherever the consumer is in the
dispatch pipeline. Let the completion be on ``disp_done_`` in cycle R.

- A micro-op sent in R+1 or later may be sent with the source ready.
- A micro-op sent in R is in steering in R+1 and one sent in R-1 is there in R.
  Steering holds the relay's completions of this cycle and the last, so both
  see it.
- A micro-op sent in R-1 also meets it at allocation in R+1, from the
  registered ``done_in_``.
- A micro-op sent in R-2 or earlier is in its entry by R+1, when the slice
  compares the registered completion.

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
A load with no free slot does not request.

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

The verdict acts at that one edge on everything that holds a vector: the
entries, the wakes computed in P+8 (including those of the lanes being
written), the ``bc_out_`` registers, the relay and the ``bc_in_`` registers. A
broadcast in flight that holds a missed slot is dropped, and a hit clears the
bit in passing. No copy of the slot's bit is left after that edge, so the slot
can be allocated again in P+9. The issue registers are not cleared. Ops picked
up to P+8 leave with the bit set, and the execution side discards those whose
vector meets a miss.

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

The models had not been run when this was written. Their findings, and what
their writer had to decide, are added to this section when they have run.


Clocks and modes
----------------

The design has two modes, functional (``func``) and scan shift (``shift``).

==================================  ======  ==================================  ========
Clock                               Mode    Source                              Period
==================================  ======  ==================================  ========
``clk_core``                        both    port                                1.25 ns
``clk_fabric``                      func    port, asynchronous to the core      2.0 ns
``shift_ph0`` to ``shift_ph3``      shift   Johnson counter on ``clk_core``     5.0 ns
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
package's budget. A two-flop Johnson counter on ``clk_core`` steps through 00,
10, 11 and 01. The first flop gives ``shift_ph0``, the second ``shift_ph1``,
and their complements ``shift_ph2`` and ``shift_ph3``. Each phase has a period
of four core cycles, is high for half of it, and rises one core cycle after the
phase before.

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
and fabric flops on ``shift_ph0`` in shift. ``scan_mode`` is static within a
mode.

Clock gating
~~~~~~~~~~~~

Clock gates (ICGx1) sit on the payload and tag registers of each entry, which
load only at allocation, and on the top's register banks. Their test enable is
``scan_en``, so every gate is open in shift. Clock gates, clock muxes and
synchronizers are wrapper modules.


Scan
----

Every flop is a scan flop with a synchronous reset, because ASAP7 has no scan
flop with an asynchronous one. Each slice has eight chains, equal in length
within 5% (about 639 flops each at 32 entries, so within about 32 flops).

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

- The Johnson counter, because it makes the shift clocks and must keep running
  while the chains shift.
- The first stage of each reset synchronizer, so that only the second stage
  loads its output and the synchronizer keeps its settling time. The second
  stage is scanned.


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
one reset is neither performed late nor repeated. The port-level rules are in
the interface specification, section Resets.


Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a 1:2 rectangle (width to height) at 52% starting utilization,
kept low because the design is wire-bound. Its area follows from the cell count
and the ASAP7 cells, which are 0.27 um tall. A scan flop (SDFHx1) is
1.35 um wide, or 0.36 um², and common logic cells take 0.06 to 0.13 um². A mix
of one flop to about six logic cells of 0.12 um² averages 0.154 um² a cell.

==========================  ===============  ===============
                            26,000 cells     40,000 cells
==========================  ===============  ===============
cell area                   4,000 um²        6,160 um²
outline at 52%              7,700 um²        11,850 um²
width x height (1:2)        62 x 124 um      77 x 154 um
==========================  ===============  ===============

The outline is re-derived from the first synthesis, together with the entry
count. Inside the slice the entry array is kept compact around the select
logic, to keep the wakeup loop short.

Slice pins
~~~~~~~~~~

Every slice port is on the long edge that faces the spine, on M4 and M6, the
horizontal layers. The interface specification's port list gives 925 pins.
The 124 um edge offers 2,583 M4 tracks at the 48 nm pitch and about 1,290 M6
tracks outside the reserved bands, so the pins fit on M4 with room to spare.

In the slice, bands of M6 that make up a third of its tracks (about 645 of
1,937 over 124 um) are kept free of wiring for the top, and the slice abstract
shows them open. They carry the top's horizontal wiring across the slice: the
turns of the vertical buses on M7 towards the spine, the load-pipe signals from
the east edge, and the AHB-Lite and test signals from the west edge.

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

Rows are numbered from the north. The spine, about 40 um wide, holds the top's
logic and its vertical buses. The die comes to about 62 + 40 + 62 = 164 um
plus room at the east and west edges for the ports, roughly 180 um, by
4 x 124 + 3 x 10 = 526 um, roughly 530 um.

At the most loaded section of the spine, near the south edge, about 1,450 wires
run vertically: the dispatch bus (414), the relayed picks and completions
(336), the verdicts and fills (48) and the issue records of all eight slices
(656, with the slots of the load slices). A 40 um spine has about 833 M5 and
625 M7 tracks, and its own logic needs part of them. The top therefore spreads
its buses on M7 over the slices, which route only to M6 and add about 1,900
free M7 tracks.

The longest hops of the top are the dispatch bus, from the steering registers
at the north end of the spine to slices 3 and 7, and the issue records, from
slices 0 and 4 to the south edge. Each is about 470 um.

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
On a die of about 180 by 530 um that is a grid of 4 by 13 bumps, 26 of each
net, an estimate until the die is fixed.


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

Every slice port is registered, so each hop between the top and a slice is a
single-cycle path between two registers. The top's side of the hop (its
register, the spine wire of up to about 470 um and the slice pin) gets 850 ps,
and the slice's side gets 400 ps. The slice constraints therefore set 850 ps
input and output delays on every port but ``clk``, which leaves the slice
360 ps after uncertainty between a pin and its port register. Flat timing
across the hierarchy checks the whole hop.

IR drop
~~~~~~~

The limit is 3% static drop per rail at 1.25 times the power of each workload.
Sign-off reads the drop at the workload's own power, and static drop scales
with current, so the limit there is 3 / 1.25 = 2.4%. The drops of the two
levels add, and we split them as follows, for each workload.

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
24 to 36, and it is set after the first synthesis to the count that brings the
slice nearest 26,000 cells. The RTL starts at 32. The estimates above point to
the floor of 24.

================================  ======================================
``ENTRIES``                       set after the first synthesis: (open)
slice cells at that count         from the first synthesis: (open)
slice outline at 52%              re-derived from that count: (open)
================================  ======================================


Power workloads
---------------

IR drop is signed off at each level for two workloads.

- The functional power virus keeps every slice full and picking every cycle,
  with a miss every 16 cycles. It is the virus run of each bench.
- Continuous shift moves random data through every chain, four phases a
  quarter period apart. It is the shift run of each bench.
