Leuser-IQ interface
===================

This note gives everything that is seen at the ports and registers of the two
levels, ``iq_top`` and ``iq_slice``, in enough detail to verify either level
from its ports alone. Cycle numbers count rising edges of ``clk_core``. A value
"in cycle N" is driven after edge N and sampled at edge N+1.

Parameters and encodings
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``ENTRIES``
     - 24 to 36 (set in ``iq_slice``)
     - entries per slice
   * - tag
     - 9 bits
     - physical register tag
   * - latency
     - 4 bits
     - predicted latency in core cycles; 0 is taken as 1
   * - op class
     - 3 bits
     - see below
   * - payload
     - 32 bits
     - carried unchanged from dispatch to issue
   * - dependence vector
     - 18 bits
     - one bit per load slot
   * - miss identifier
     - 3 bits
     - fill buffer of a missed load

Op classes and the port classes that execute them:

.. list-table::
   :header-rows: 1

   * - Code
     - Op class
     - Port class
     - Slices
     - Latency after reset
   * - 0
     - ALU
     - ALU
     - 0 to 3
     - 1
   * - 1
     - SHIFT
     - ALU
     - 0 to 3
     - 1
   * - 2
     - BRANCH
     - ALU
     - 0 to 3
     - 1
   * - 3
     - MOVE
     - ALU
     - 0 to 3
     - 1
   * - 4
     - LOAD
     - LOAD
     - 4 (load port 0), 5 (load port 1)
     - 4
   * - 5
     - STORE
     - STORE
     - 6
     - 1
   * - 6
     - MUL
     - COMPLEX
     - 7
     - 3
   * - 7
     - DIV
     - COMPLEX
     - 7
     - 12

Load slots are numbered 0 to 17. Slots 0 to 8 belong to load port 0 (slice 4)
and slots 9 to 17 to load port 1 (slice 5). Bit s of a dependence vector stands
for slot s.

Buses of several lanes or slices are packed, lane or slice 0 in the least
significant bits. For example ``disp_dst[9*i+8:9*i]`` is the destination tag of
lane i.

Top-level ports
---------------

Clocks, resets and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - core clock, 800 MHz
   * - ``clk_fabric``
     - in
     - 1
     - fabric clock for AHB-Lite, 500 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric-domain reset, active low, asynchronous
   * - ``scan_mode``
     - in
     - 1
     - 1 in shift mode, 0 in functional mode; static within a mode
   * - ``scan_en``
     - in
     - 1
     - scan enable; 1 in shift mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs
   * - ``scan_phase``
     - out
     - 1
     - toggles at every rising edge of ``shift_ph0``, which captures ``scan_in``

Dispatch from rename (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``disp_valid``
     - in
     - 6
     - lane i holds a micro-op
   * - ``disp_class``
     - in
     - 6 x 3
     - op class
   * - ``disp_dst_valid``
     - in
     - 6
     - the op writes a destination tag; 0 for an op without a result
   * - ``disp_dst``
     - in
     - 6 x 9
     - destination tag, ignored when ``disp_dst_valid`` is 0
   * - ``disp_src0``, ``disp_src1``
     - in
     - 6 x 9
     - source tags
   * - ``disp_src0_ready``, ``disp_src1_ready``
     - in
     - 6
     - source is ready at dispatch (or unused)
   * - ``disp_payload``
     - in
     - 6 x 32
     - opaque payload
   * - ``disp_credit_alu``
     - out
     - 8
     - ALU-class credits returned in this cycle
   * - ``disp_credit_load``
     - out
     - 8
     - LOAD-class credits returned in this cycle
   * - ``disp_credit_store``
     - out
     - 8
     - STORE-class credits returned in this cycle
   * - ``disp_credit_complex``
     - out
     - 8
     - COMPLEX-class credits returned in this cycle
   * - ``disp_done_valid``
     - out
     - 8
     - slice s reports the completion of an op with a destination in this cycle
   * - ``disp_done_tag``
     - out
     - 8 x 9
     - destination tag of the completed op

Issue to the register-file read (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One issue port per slice. Port s is fed by slice s.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``iss_valid``
     - out
     - 8
     - port s issues an op in this cycle
   * - ``iss_class``
     - out
     - 8 x 3
     - op class
   * - ``iss_dst_valid``
     - out
     - 8
     - the op writes its destination tag
   * - ``iss_dst``
     - out
     - 8 x 9
     - destination tag, as sent on ``disp_dst`` even when ``iss_dst_valid`` is 0
   * - ``iss_src0``, ``iss_src1``
     - out
     - 8 x 9
     - source tags
   * - ``iss_payload``
     - out
     - 8 x 32
     - payload from dispatch
   * - ``iss_vec``
     - out
     - 8 x 18
     - dependence vector of the op when it was picked; a load includes its own slot
   * - ``iss_slot``
     - out
     - 2 x 4
     - slot (0 to 8, within its port) of the load on issue port 4+p; the slot's
       global number is 9p plus this value

Load pipe (east edge)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ld_valid``
     - in
     - 2
     - report for the load issued on load port p (issue port 4+p) four cycles ago
   * - ``ld_hit``
     - in
     - 2
     - 1 hit, 0 miss
   * - ``ld_miss_id``
     - in
     - 2 x 3
     - fill buffer that will serve the miss
   * - ``ld_fill_valid``
     - in
     - 1
     - a fill completes in this cycle
   * - ``ld_fill_id``
     - in
     - 3
     - fill buffer of that fill

AHB-Lite slave (west edge, ``clk_fabric``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - byte address within the 4 KB window
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type (only NONSEQ and SEQ start a transfer)
   * - ``ahb_hwrite``
     - in
     - 1
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - transfer size; only word (2) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - write data (data phase)
   * - ``ahb_hready``
     - in
     - 1
     - HREADY of the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - data phase done
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Top-level timing
----------------

Dispatch and credits
~~~~~~~~~~~~~~~~~~~~

Rename may send a micro-op of a class only while it holds a credit of that
class's port class, and spends one credit per micro-op. Credits start at zero
in rename. In the first cycle after the core domain leaves reset the top
returns the whole capacity: ``4*ENTRIES`` on ``disp_credit_alu``, ``2*ENTRIES``
on ``disp_credit_load``, and ``ENTRIES`` on each of the other two. After that, a
credit is returned for every completion of a slice of that port class, in the
cycle in which the completion of an op with a destination is on
``disp_done_``. An op without a destination returns its credit in the same
cycle after its completion, but is not shown on ``disp_done_``. A credit
count on ``disp_credit_*`` is added to rename's count at the end of that cycle.

Lanes are independent. Any mix of classes, in any lanes, may be sent in one
cycle, and lanes with ``disp_valid`` low are ignored. A micro-op that rename
sends in cycle D is steered to a slice of its class in cycle D+1, is registered
at the slice's input at the end of D+2 and is written into an entry at the end
of D+3. The earliest pick is in D+4 and the earliest appearance on ``iss_`` is
in D+6.

Steering ranks the slices of each port class by free entries (most free first,
lower slice number first on a tie) and fills them in rank order, each up to its
free entries, with that class's lanes in lane order. So in one cycle every lane
of a class goes to the slice with the most free entries while it has room. The
free counts are the top's own, which count an entry free from the cycle after
the one in which its completion returns its credit, with or without a
destination. Within a slice, micro-ops sent in one cycle are older in lane order (lane 0 oldest), and
micro-ops sent in an earlier cycle are older than later ones.

A micro-op is never lost or duplicated. Every micro-op sent with credits is
issued at least once, is completed exactly once, and returns exactly one credit.

Sources and readiness
~~~~~~~~~~~~~~~~~~~~~

A source must be sent ready if its producer's completion was on
``disp_done_`` in an earlier cycle than the one in which the micro-op is sent,
and may be sent ready if it is unused. Every other source must be sent not
ready. So a completion on ``disp_done_`` in cycle R makes rename mark the tag
ready for every micro-op that it sends from R+1 on. The scheduler wakes a
source sent not ready from its producer's pick, or from its producer's
completion on ``disp_done_`` in the cycle in which the micro-op is sent or
later. A source sent not ready whose producer's completion came earlier is
never woken, and its micro-op waits for ever: that is a fault of rename.

A producer is an op with ``disp_dst_valid`` high. Rename must not give a tag to
a new producer before the cycle after it has seen the completion of the tag's
last producer, so tags are unique among producers in flight. An op without a
destination (a store, for example) may carry any value on ``disp_dst``: its
pick and its completion wake no source and its completion is not on
``disp_done_``. A source must name a producer's tag.

Wakeup, select and issue
~~~~~~~~~~~~~~~~~~~~~~~~

Each slice picks at most one op per cycle, the oldest entry that requests. An
entry requests when it is valid, not picked, not waiting on a miss, both sources
are woken with their countdowns at zero, and (for a load) a slot of its port is
free. An op picked in cycle P is on ``iss_`` in P+2.

Let a producer with predicted latency L be on ``iss_`` in cycle I. A consumer
whose last source is that producer's result is on ``iss_`` no earlier than:

- I+L, if it sits in the same slice (so I+1 for single-cycle ops),
- I+max(L, 4), if it sits in another slice.

If the consumer is waiting only for that source, it reaches ``iss_`` exactly
then, unless an older entry of its slice is picked in that cycle, or its
producer was picked before the consumer's write cycle, in which case the
consumer is woken by the producer's completion. These two
figures are ``local_dependent_gap_cycles`` (1) and
``remote_dependent_gap_cycles`` (4) for L = 1.

The dependence vector on ``iss_`` is the OR of the vectors that woke the op's
sources and, for a load, its own slot. It names every load whose hit the op's
inputs still wait on. A slot bit is cleared everywhere when its load's hit is
applied, so an op picked after that carries no bit for the slot.

Loads, verdicts and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

A load is given one of its port's nine slots when it is picked, and keeps it
until its verdict is applied. A load with no free slot does not request.

The load pipe must give a report on ``ld_valid[p]`` exactly four cycles after
each load that is on ``iss_`` port 4+p, whether or not the execution side
discarded it, and must give none in other cycles. The top ignores
``ld_valid`` in a cycle with no load four cycles before. If a load is issued
and no report comes, the top takes it as a hit.

A load on ``iss_`` in cycle I (picked in I-2) has its report on ``ld_`` in I+4,
and the slices apply the verdict at the end of I+6. From then on:

- On a hit, the slot's bit is cleared in every entry and every broadcast in
  flight. The load completes once its latency has passed.
- On a miss, every source whose vector holds the slot is reset (not woken,
  countdown cleared, poisoned). An entry that was picked and has such a source
  loses its picked state and is picked again once its sources are woken again.
  A broadcast in flight whose vector holds the slot is dropped. The load itself
  keeps its entry, marked as missed with ``ld_miss_id``, and does not request.
  A miss marks a load missed only if its entry is picked and holds the
  verdict's slot as its own. A load that was cancelled by another miss (at the
  same edge or earlier) is not marked missed and waits to be picked again, with
  a new slot. The verdict for its old slot only frees that slot, whether the
  report for it was a hit, a miss or missing, so every slot is free again nine
  cycles after its pick.
- Ops on ``iss_`` from the load's issue in I up to I+8 whose vector holds the
  slot are speculative. The last of them were picked in the cycle in which the
  verdict is applied, and the verdict reaches their issue record at the same
  edge: a hit clears the slot's bit, and a missed slot's bit stays set. Ops
  picked before that edge reach ``iss_`` with the bit set whatever the
  verdict. After a miss they are issued again, each with a fresh vector, so an
  op can appear on ``iss_`` more than once. Only its last issue is not
  cancelled.

The execution side judges an op's vector once. Bit s names the load that was
last on ``iss_`` with slot s. With a load latency of 4 or more in the
``LATENCY`` register, the op was picked at least four cycles after that load,
so the load's report has come on ``ld_`` by the cycle in which the op is on
``iss_``, and the op is judged then. With a shorter load latency an op can
reach ``iss_`` before the report, and it is judged when the report comes. The
execution side keeps the last report of each slot from the report until the
slot's next load is on ``iss_``, and applies it to every op that carries the
bit: a hit clears the bit, a miss discards the op. A later report for the same
slot never discards an op that has been judged. The slot's next load is on
``iss_`` in I+9 at the earliest, after the last op that can carry the old bit
(I+8).

The load pipe may signal a fill for a fill buffer only in or after the cycle of
the miss report that names it. A fill on ``ld_fill_`` re-arms every missed load
that holds its identifier, even if the fill arrives in the cycle of the report
or the cycles before the verdict is applied. The top registers ``ld_fill_``
twice, so a fill in cycle F acts in the slices at the end of F+2. A fill in the
cycle of the miss report that names its identifier is folded into that verdict,
and a later one reaches the slices after the verdict. A re-armed load is replayed once:
it requests again, and on its next pick it broadcasts a latency of
max(L, 9), so that its dependents are picked only after that pick's own verdict
and can never be cancelled twice. A fill that names no missed load is ignored.

A miss identifier is held by at most one missed load at a time. The load pipe
may name an identifier in a new miss report only from the cycle after the fill
for its previous miss was on ``ld_fill_``.

Completions
~~~~~~~~~~~

An op is complete when it has been picked and not cancelled, its predicted
latency has passed, and its dependence vector is empty. Each slice reports at
most one completion per cycle, oldest first. An op on ``iss_`` in cycle I with
latency L and an empty vector is on ``disp_done_`` in I+L at the earliest. A
load completes no earlier than the cycle after its hit is applied.
The completion frees the entry, wakes every source that names the tag in every
slice and in the dispatch pipeline, and returns one credit in the same cycle.
The completion of an op without a destination frees its entry and returns its
credit in the same way, wakes nothing and is not on ``disp_done_``.

Precedence at one edge
~~~~~~~~~~~~~~~~~~~~~~

- A completion makes every source that names its tag ready with an empty
  vector, whether or not it was already woken. A source that matches a pick and
  a completion of its tag at one edge is ready.
- A miss verdict overrides a wake by a pick that carries the missed slot.
- A hit and a new wake of the same slot at one edge: the wake takes the vector
  without the slot.
- A miss and a fill for the same identifier at one edge: the load is re-armed.
- A completion, a pick and the allocation of a new entry may fall in one cycle
  in a slice; none waits for another.

Scan shift
~~~~~~~~~~

Shift runs in bursts of whole shift periods. A period takes four rising edges
of ``clk_core``, E0 to E3: ``shift_ph0`` rises at E0, ``shift_ph1`` at E1,
``shift_ph2`` at E2 and ``shift_ph3`` at E3, and each phase stays high for two
core cycles. The top's registers and slices 0 and 4 shift at E0, slices 1 and 5
at E1, slices 2 and 6 at E2, and slices 3 and 7 at E3.

- ``scan_en`` is sampled at every rising edge of ``clk_core``. It must be
  stable from 625 ps before the edge until the edge, counted from the phase
  registers' clock as the other port budgets are counted from their
  registers'. A register samples ``scan_mode`` and ``scan_en`` there and
  drives every scan-enable pin of the top and the slices. It follows them while
  the phases are at rest and at the edge after each E3, and holds from a
  period's E0 through its E3, so ``scan_en`` is not read within a period.
- A burst starts from rest. Its first period starts at the third of three
  core edges in a row at which ``scan_mode`` and ``scan_en`` are both 1, so E0
  comes two core edges after the first of them, by which time every
  scan-enable pin has settled. Raising ``scan_en`` three core edges before the
  E0 that the tester wants meets this.
- Each later period starts at the edge after the previous period's E3 if
  ``scan_mode`` and ``scan_en`` are both 1 there. Otherwise the burst ends at
  that edge, the phases fall in turn and rest low, and two core edges after the
  last E3 all four phases are low.
- In functional mode the phases rest low. ``rst_core_n`` in functional mode
  also brings them to rest at once.
- ``scan_mode`` may change only while ``clk_core`` is low and the phases are at
  rest, so that no slice clock sees an edge. With ``clk_core`` running, it must
  be stable from 225 ps before to 725 ps after each rising edge at the pin, so
  it changes 100 to 400 ps after a falling edge. ``scan_en`` must be 0 at the
  last two core edges before ``scan_mode`` falls, so that every scan-enable pin
  is 0 at the first functional edge. A capture is a functional-mode cycle
  between two bursts.
- ``clk_fabric`` may be at either level when ``scan_mode`` changes, and it may
  be stopped at either level in shift mode. No rising edge of ``clk_fabric``
  may come within 400 ps of a change of ``scan_mode`` at the pins. The
  fabric-side registers take every rising edge of ``clk_fabric`` before
  ``scan_mode`` rises and every one after it falls, and none while it is 1,
  when they shift on phase 0.
- ``scan_phase`` toggles at every E0, so the tester finds E0 as the core edge
  before the one at which it first samples the new value. In functional mode it
  toggles every core cycle and carries no meaning, and the core reset clears
  it and holds it at 0.
  The registered core reset is on a chain, so after a burst it holds shifted
  data, and a capture edge may clear ``scan_phase`` instead of toggling it.
- ``scan_in`` is captured at E0. The next bit may be driven after E0 and must
  be stable from E2 of that period until the next E0.
- ``scan_out`` changes after E3 and is valid from E1 of the next period through
  its E3.

AHB-Lite registers
------------------

The slave takes single word transfers. Every transfer completes with no wait
state except a core register, which waits while the access crosses into the
core domain and back (about six fabric cycles). A transfer with ``ahb_hsize``
other than word, or a word address that is not aligned, completes with an
ERROR response (two cycles) and has no effect. A write to a read-only register,
and any access to an unmapped address, completes OKAY; reads of an unmapped
address return zero. While the fabric side sees the core domain in reset,
every access to a core register, a write to a read-only one included,
completes with ERROR and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Description
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x4C49_5131
   * - 0x004
     - ``STATUS``
     - fabric
     - RO
     - bit 0: the core domain is in reset, as seen by the fabric side
   * - 0x008
     - ``LATENCY``
     - core
     - RW
     - bits 4c+3 to 4c: predicted latency of op class c; reset value 0xC314_1111
   * - 0x00C
     - ``CONTROL``
     - core
     - WO
     - writing 1 to bit 0 clears the four event counters; reads return zero
   * - 0x010
     - ``PICKS``
     - core
     - RO
     - ops on ``iss_``, all slices, each issue counted, a repeated pick
       included, wrapping at 2^32
   * - 0x014
     - ``MISSES``
     - core
     - RO
     - miss reports for a load issued four cycles before, one for a load
       already cancelled by another miss included
   * - 0x018
     - ``FILLS``
     - core
     - RO
     - fills received on ``ld_fill_``
   * - 0x01C
     - ``COMPLETIONS``
     - core
     - RO
     - completions, all slices
   * - 0x020 + 4s
     - ``OCC0`` to ``OCC7``
     - core
     - RO
     - slice s: bits 5 to 0 valid entries, bits 13 to 8 entries with a poisoned source

A new latency takes effect for micro-ops steered after the write completes.
Micro-ops steered while the write is in flight get the old or the new latency,
and once one gets the new one every later one does.
Counters count in the core domain. A read returns the value sampled when the
core side takes the request.

Resets
------

``rst_core_n``
  Is brought into the core domain through a two-stage synchronizer and clears
  every core-domain register: entries, slots, the dispatch and relay pipelines,
  the credit counts, the latency table (to its reset value) and the counters.
  From the fourth rising edge of ``clk_core`` after ``rst_core_n`` falls,
  ``iss_valid``, ``iss_dst_valid``, ``disp_done_valid`` and ``disp_credit_*``
  are zero and ``disp_`` is ignored. The first cycle after the synchronized
  reset ends carries the initial credits, three rising edges of ``clk_core``
  after ``rst_core_n`` rises. The fabric side sees the core in reset within
  three fabric cycles after the fourth rising edge of ``clk_core`` after
  ``rst_core_n`` falls. It sees the core out of reset within three fabric
  cycles after the seventh rising edge of ``clk_core`` after ``rst_core_n``
  rises, or after the third rising edge of ``clk_core`` after the fabric side
  saw the reset, whichever comes later. Any core-register access in flight
  completes with ERROR and leaves no effect once the core leaves reset, for a
  reset of any width. ``STATUS`` bit 0 shows the state.

``rst_fabric_n``
  Clears the AHB-Lite slave and the fabric side of the crossing, and through a
  synchronizer the core side of the crossing. Core registers keep their values.
  A core-register write that the core side had taken before the reset is
  performed, one that it had not is not; the bus master sees no response to
  either, because the bus itself is reset. While the fabric domain is in reset
  ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0. The reset reaches the slave
  through a two-stage synchronizer, so the slave leaves reset at the second
  rising edge of ``clk_fabric`` after ``rst_fabric_n`` rises. A transfer whose
  address phase is sampled at that edge or before is ignored, and one sampled
  at the next edge, the first cycle after the reset ends, is served normally.
  The master must be held off for those two cycles, as it usually is by the
  fabric's own reset synchronizer.

Both resets at once clear both domains. The order in which the two domains
leave reset is free.

After power-up the scan enable register is 0 from the first rising edge of
``clk_core`` with ``scan_mode`` 0, and every scan-enable pin from the third,
so the rules above hold from then on. The first reset after power-up must
therefore keep ``rst_core_n`` low, with ``scan_mode`` 0 and ``clk_core``
running, for at least eight rising edges of ``clk_core``.

Slice-level ports
-----------------

The slice is a hardened partition with every port registered on one side of
the boundary. Its reset ``rst_n`` is synchronous and active low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock in functional mode, the slice's shift phase in shift mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``dsp_valid``
     - in
     - 6
     - lane i is taken by this slice (registered, then written one cycle later)
   * - ``dsp_class``
     - in
     - 6 x 3
     - op class
   * - ``dsp_dst_valid``
     - in
     - 6
     - the op writes its destination tag
   * - ``dsp_dst``
     - in
     - 6 x 9
     - destination tag
   * - ``dsp_lat``
     - in
     - 6 x 4
     - predicted latency from the table
   * - ``dsp_src0``, ``dsp_src1``
     - in
     - 6 x 9
     - source tags
   * - ``dsp_src0_ready``, ``dsp_src1_ready``
     - in
     - 6
     - source ready at allocation
   * - ``dsp_payload``
     - in
     - 6 x 32
     - payload
   * - ``bc_out_valid``
     - out
     - 1
     - this slice picked an op with a destination in the previous cycle
   * - ``bc_out_tag``
     - out
     - 9
     - its destination tag
   * - ``bc_out_lat``
     - out
     - 4
     - its latency as dispatched, 0 included, or max(L, 9) on a replayed
       load's pick
   * - ``bc_out_vec``
     - out
     - 18
     - its dependence vector
   * - ``bc_in_valid``
     - in
     - 7
     - picks of the seven other slices, from the relay
   * - ``bc_in_tag``
     - in
     - 7 x 9
     - their tags
   * - ``bc_in_lat``
     - in
     - 7 x 4
     - their latencies
   * - ``bc_in_vec``
     - in
     - 7 x 18
     - their vectors
   * - ``done_out_valid``
     - out
     - 1
     - this slice completed an op
   * - ``done_out_dst_valid``
     - out
     - 1
     - the completed op has a destination
   * - ``done_out_tag``
     - out
     - 9
     - its tag
   * - ``done_in_valid``
     - in
     - 8
     - completions of ops with a destination in all eight slices, from the relay
   * - ``done_in_tag``
     - in
     - 8 x 9
     - their tags
   * - ``ver_hit``
     - in
     - 18
     - slots whose load hit; applied at the end of this cycle
   * - ``ver_miss``
     - in
     - 18
     - slots whose load missed; applied at the end of this cycle
   * - ``ver_miss_id``
     - in
     - 2 x 3
     - miss identifier for the missed slot of load port p
   * - ``ver_filled``
     - in
     - 2
     - the fill for that miss has already arrived: re-arm at once
   * - ``fill_valid``
     - in
     - 1
     - a fill for ``fill_id``
   * - ``fill_id``
     - in
     - 3
     - fill buffer
   * - ``iss_valid``
     - out
     - 1
     - this slice picked an op in the previous cycle
   * - ``iss_class``, ``iss_dst_valid``, ``iss_dst``, ``iss_src0``, ``iss_src1``, ``iss_payload``, ``iss_vec``
     - out
     - 3, 1, 9, 9, 9, 32, 18
     - the picked op's record
   * - ``iss_slot``
     - out
     - 4
     - for a load, its slot within its port (0 to 8)
   * - ``occ_used``
     - out
     - 6
     - valid entries in the previous cycle
   * - ``occ_poison``
     - out
     - 6
     - entries with a poisoned source in the previous cycle
   * - ``cfg_load_port``
     - in
     - 1
     - static strap: this slice's slots are 9*cfg_load_port to 9*cfg_load_port+8
   * - ``scan_en``
     - in
     - 1
     - scan enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the slice's eight scan chains

Slice timing
~~~~~~~~~~~~

- ``dsp_`` lanes are registered at the slice's input at the end of the cycle in
  which they are driven, and the lanes with ``dsp_valid`` high are written into
  free entries at the end of the next cycle (the write cycle). The top never
  sends more lanes than the slice has free entries, counting entries freed by
  completions that it has seen on ``done_out_``.
- A lane in its write cycle compares its not-ready sources with the same picks
  and completions that the entries compare in that cycle (the own pick and the
  registered ``bc_in_`` and ``done_in_``). A pick or completion compared in the
  cycle before the write cycle is not seen by the lane, which then waits for
  the next wake of that source (for a pick, the producer's completion).
- An op picked in cycle P is on ``iss_`` and ``bc_out_`` in P+1. A matching
  source in the same slice loads countdown L-1 at the end of P.
- ``bc_in_`` and ``done_in_`` are registered inside the slice. A pick on
  ``bc_in_`` in cycle B is compared in B+1, and a matching source loads
  max(L-4, 0) at the end of B+1. With the relay's own register, a dependent in
  another slice is therefore picked four cycles after its producer at the
  earliest.
- A completion on ``done_in_`` in cycle C makes matching sources ready at the
  end of C+1, with an empty vector.
- ``ver_`` acts at the end of the cycle in which it is driven, on the entries,
  on the wakes of that cycle, and on the ``bc_out_`` and ``bc_in_`` registers.
- ``fill_`` acts at the end of the cycle in which it is driven.
- An op picked in P with latency L may complete in P+L at the earliest. Its
  entry is freed at the end of that cycle and ``done_out_`` reports it in the
  next.
- An op with ``dsp_dst_valid`` low is no producer. Its pick wakes no source in
  this slice and is not on ``bc_out_``, and its completion is on ``done_out_``
  with ``done_out_dst_valid`` low. The top passes only completions with a
  destination to ``done_in_``.
- While ``rst_n`` is low, every ``*_valid`` output is zero and ``dsp_`` is
  ignored. Every entry and slot is free in the first cycle after reset.
