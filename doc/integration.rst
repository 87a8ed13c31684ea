Leuser-IQ integration notes
===========================

Leuser-IQ is the issue scheduler of one core. It sits between rename and the
register-file read, and it listens to the load pipe. Its top, ``iq_top``,
contains eight hardened slices (``iq_slice``) and is delivered as one hard
block in ASAP7, running at 800 MHz. With the slice at 79.92 by 159.84 um the
block is 202.014 by 666.36 um, the outline at RTL freeze. The port and cycle contract is the interface specification,
*Leuser-IQ interface*, and the design is described in the
*Leuser-IQ specification*. Neither is repeated here.

The design is not yet signed off. Until one sign-off run passes at every level,
the README's table of targets against measured results and the run records
show where it stands.

Pins
----

=======  ==================================================================
Edge     Pins
=======  ==================================================================
north    ``disp_``, over the spine and the inner half of the slices beside it
south    ``iss_`` including ``iss_slot``, over the same span
east     ``ld_``, in the channel between the second and third slice rows
west     ``ahb_`` in the first channel from the north, the clocks, resets,
         ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_phase`` in the
         second, and
         ``scan_out`` in the third
=======  ==================================================================

Inside the block every slice has its pins on its east edge. The west column
places the slice as drawn and the east column mirrors it, so all slice pins
face the central spine. None of this changes the block's own pin edges.


Hand-off views
--------------

``make handoff`` collects the views of the final layouts of both levels in
``build/handoff/`` and writes a manifest beside them. It rebuilds no layout.
The slice's views come from its own flow (``make slice-views``), and the top's
GDS and netlist from its final stage. The top's SPEF per corner, its SDC per
mode and the chain definitions are made by the target from the top's final
database and the final netlists. A missing view fails the target, and so does
a top GDS that does not place the slice's own layout exactly eight times.
``build/`` is not part of the checkout, so none of these files is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Slice, in ``iq_slice/``
     - Top, in ``iq_top/``
   * - GDS
     - ``iq_slice.gds``
     - ``iq_top.gds``, with the slice's layout merged
   * - netlist, with scan and the clock tree
     - ``iq_slice.v``
     - ``iq_top.v``
   * - LEF abstract
     - ``iq_slice.lef``
     - not part of the hand-off
   * - Liberty timing model
     - ``iq_slice_slow.lib``, ``iq_slice_typ.lib``, ``iq_slice_fast.lib``
     - not part of the hand-off
   * - SPEF
     - ``iq_slice_slow.spef``, ``iq_slice_typ.spef``, ``iq_slice_fast.spef``
     - ``iq_top_slow.spef``, ``iq_top_typ.spef``, ``iq_top_fast.spef``
   * - SDC, one per mode
     - ``iq_slice_func.sdc``, ``iq_slice_shift.sdc``
     - ``iq_top_func.sdc``, ``iq_top_shift.sdc``
   * - scan chain definitions
     - (in the top's file)
     - ``iq_top.chains``
   * - DEF ``SCANCHAINS`` section
     - ``iq_slice_scan.def``
     - ``iq_top_scan.def``

Each corner of the top's SPEF is extracted from the final database in a
session of its own, with the Liberty of that corner. The ASAP7 kit has one set
of extraction rules, so the three SPEF files of a level hold the same
parasitics, and the corners differ only in the Liberty that goes with them.

The top's SDC of each mode is its source constraints read again on the final
layout, at SS and FF with the extracted wires and propagated clocks, and
written out. The port delays refer to the register clock pin nearest the mean
arrival of the final tree. That pin can differ from the one in the flow's own
final constraints, which was chosen when the tree was built.

The inputs are make variables. We point them at another build when the views
are collected from a run that was made elsewhere.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``HANDOFF_RUN``
     - ``unnamed``
     - run label in the manifest
   * - ``HANDOFF_SLICE_RESULTS``
     - ``build/flow_slice/orfs/results/asap7/iq_slice/base``
     - the slice's final results and views
   * - ``HANDOFF_TOP_RESULTS``
     - ``build/flow_top/results/asap7/iq_top/base``
     - the top's final results
   * - ``HANDOFF_TOP_VIEWS``
     - ``build/flow_top/views``
     - where the top's SPEF and SDC are written
   * - ``CHAINS_DIR``
     - ``build/chains``
     - chain definitions and their check

Manifest
~~~~~~~~

``build/handoff/MANIFEST`` has one line per view, with these fields separated
by spaces:

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - path
     - relative to ``build/handoff/``
   * - level
     - ``slice`` or ``top``
   * - kind
     - ``gds``, ``netlist``, ``lef``, ``liberty_CORNER``, ``spef_CORNER``,
       ``sdc_MODE``, ``chains`` or ``scan_def``
   * - bytes
     - file size
   * - sha256
     - digest of the file
   * - run
     - ``HANDOFF_RUN``
   * - commit
     - short hash of the checkout, with ``-dirty`` when a tracked file differs
       from it

For example::

   iq_top/iq_top_shift.sdc top sdc_shift 557301 38039cd1...9db262 t11 95188de

Note that the commit is that of the checkout when the views are collected. It
is the commit of the layout only when the layout was built from the same
checkout, so the run label should name the layout run.

Chain definitions
~~~~~~~~~~~~~~~~~

``iq_top.chains`` is traced from the final netlists of the top and the slice.
Each chain is followed from ``scan_in[j]`` through the SI pin and the Q or QN
output of every scan flop, through the buffers and inverters that the flow
inserted, through the lockup latches from D to Q, and through each slice from
its ``scan_in[k]`` to the end of its chain k, to ``scan_out[j]``. A fork, a
dead end or a loop stops the trace with an error. The phase of a flop, latch
or slice is found by following its clock back through the clock tree and its
clock mux to the phase register.

The file is plain text with one record per line and fields separated by
spaces. Lines that begin with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Record
     - Meaning
   * - ``design TOP``
     - the top module
   * - ``netlist MODULE FILE sha256 DIGEST``
     - a netlist that was traced (the top's line comes first)
   * - ``slice_chain K in PORT out PORT length N inverted P``
     - chain K of the slice
   * - ``chain J in PORT out PORT length N inverted P lockups M``
     - chain J of the top
   * - ``segment J ORDER NAME phase K length N first POSITION inverted P [in PORT out PORT]``
     - the segments of chain J in shift order, ``top`` for the top's own
       flops and the instance name for a slice, with the slice's ports
   * - ``lockup J INSTANCE phase K after SEGMENT before SEGMENT``
     - a lockup latch of chain J and the segments on either side
   * - ``flop J POSITION INSTANCE inverted P``
     - a flop of the top's own segment of chain J
   * - ``slice_flop K POSITION INSTANCE inverted P``
     - a flop of the slice's chain K

The fields follow these rules:

- A length counts scan flops. The lockup latches add no shift stage.
- Position 1 is the flop nearest ``scan_in``. A bit sent into the chain sits
  at position p after p shifts and leaves ``scan_out`` after ``length``
  shifts. ``first`` is the position of a segment's first flop in the top's
  chain.
- ``inverted`` is 1 where the bit arrives as its complement. For a flop it is
  the value that the flop holds, for a segment the bit that enters it, and
  for a chain the bit at ``scan_out``. A slice flop at slice position q sits
  at position ``first + q - 1`` of the top's chain, and its inversion is that
  of the segment and that of the ``slice_flop`` record, added modulo 2.
- ``phase`` is the shift phase of the segment's clock, and ``-`` for an empty
  segment. A lockup latch's phase is that of the clock that closes it, which
  is the phase of the segment before it.

The present final netlists give these chains. Each has the top's own segment
on phase 0, then slices 0, 4, 1, 5, 2, 6, 3 and 7 on phases 0, 0, 1, 1, 2, 2,
3 and 3, and three lockup latches, after slices 4, 5 and 6.

=====  ============  ===========  ===============  ========
Chain  Top's flops   Slice flops  Length in flops  Inverted
=====  ============  ===========  ===============  ========
0, 4   314           8 x 576      4,922            no
1, 5   314           8 x 577      4,930            no
2, 6   314           8 x 577      4,930            no
3, 7   315           8 x 577      4,931            yes
=====  ============  ===========  ===============  ========

DEF scan chains
~~~~~~~~~~~~~~~

``iq_top_scan.def`` and ``iq_slice_scan.def`` hold a DEF ``SCANCHAINS``
section each, to be read with the level's DEF. Chain j is named ``chainj``,
starts at pin ``scan_in[j]`` and stops at pin ``scan_out[j]``, and lists its
elements in shift order under ``ORDERED``. In the top a flop is
``( IN SI ) ( OUT QN )``, a slice is one element with its ports and
``( BITS N )``, and a lockup latch is ``( IN D ) ( OUT Q ) ( BITS 0 )``. DEF
has no field for an inversion, which is given in the chain definitions only.

Chain check
~~~~~~~~~~~

``make chains-check`` traces the definitions and gives each chain's length
and inversion to the shift testbench, which runs on the final netlists
through ``make check-shift-top``. The testbench passes a chain only when the
pattern sent into ``scan_in[j]`` leaves ``scan_out[j]`` exactly that many
shifts later, with that inversion, over 256 compared bits. The check then
prints one line per chain and fails on any chain that differs, on a
simulation that fails or gives no result, and on definitions that were traced
from other netlists than the ones simulated::

   chain 3: defined as 4931 flops, inverted, 3 lockups; simulation 4931 shifts, inverted
   CHAINS PASS: 8 chains as defined

``make chains-bad-inputs`` runs the check on a case in ``tests/cases`` whose
lockup latch on chain 6 is clocked by the phase that it feeds. That latch is
open when the slice before it launches, so the chain shifts one stage short
(23 shifts for 24 flops), and the check must fail with::

   chain 6: defined as 24 flops, 3 lockups; simulation 23 shifts  DIFFERS

The same case runs with the latch on its own phase and must pass. Note that
two flops swapped within a chain change neither its length nor its shift
depth, so the check cannot see them. The order in the definitions is that of
the netlist that was traced.

Rename
------

Rename talks to the north edge. It sends up to six micro-ops a cycle on
``disp_`` and gets credits and completions back.

- Credits are kept per port class (ALU, LOAD, STORE, COMPLEX). Rename starts
  with none, and the block returns its whole capacity in the first cycle after
  the core domain leaves reset. Rename spends one credit for each micro-op and
  sends a micro-op only while it holds a credit of its port class. The block
  returns one credit with each completion, in the same cycle.
- Any class may go in any lane, and lanes with ``disp_valid`` low are ignored.
  Micro-ops sent in one cycle are taken as older in lane order, lane 0 first.
- ``disp_done_`` carries up to eight completions a cycle, one per slice, as
  destination tags. A source must be sent ready if its producer's completion
  was on ``disp_done_`` in an earlier cycle, and not ready otherwise (an
  unused source may be sent ready). The block wakes a source sent not ready
  from its producer's pick, or from a completion on ``disp_done_`` in the send
  cycle or later, but never from an earlier one.
- ``disp_dst_valid`` is low for an op that writes no register, such as a
  store. Its ``disp_dst`` is ignored, it wakes nothing, and its completion
  returns its credit but is not shown on ``disp_done_``. ``iss_dst_valid``
  carries the bit to the register-file read.
- A tag may be given to a new producer no earlier than the cycle after rename
  has seen the completion of the tag's last producer.
- A source sent not ready with a tag that names no producer in flight is never
  woken. That is a fault of rename.

A micro-op sent in cycle D reaches ``iss_`` in D+6 at the earliest. The
slices register the dispatch lanes at their input and write them into entries
one cycle later, which closed the slice's timing at the cost of one cycle of
dispatch latency. The credit loop grows by the same cycle. A source whose
producer is picked while the micro-op is still on its way in is woken by the
producer's completion instead, so such a consumer can issue a few cycles later
than its producer's latency alone would allow.


Register-file read
------------------

The south edge has eight issue ports, port s fed by slice s. An op picked in
cycle P is on ``iss_`` in P+2 with its class, tags, payload and dependence
vector. The payload is carried from dispatch unchanged.

Issue is speculative behind loads. A bit of ``iss_vec`` stands for one of the
18 load slots. For a load on ``iss_`` in cycle I that holds slot s, bit s on
``iss_`` in cycles I to I+8 stands for that load, and from I+9 on the slot may
belong to another load. If the load's report in I+4 is a miss, every op on
``iss_`` in that window whose vector holds bit s has been cancelled and must be
discarded. The block issues it again later with a fresh vector. An op can
therefore appear on ``iss_`` more than once, and only its last issue is not
cancelled.

The two load ports also carry the load's own slot on ``iss_slot``, four bits
for each load port. For a load on issue port 4+p the slot's number in
``iss_vec`` is 9p plus ``iss_slot[4p+3:4p]``. A load's vector may hold other
slots of its own port, so the execution side should take the report's slot
from ``iss_slot`` and not from the vector. ``iss_slot`` is zero on cycles
without a load.


Load pipe
---------

The east edge takes the load pipe's reports and fills.

- ``ld_valid[p]`` must be given exactly four cycles after each load on issue
  port 4+p, whether the execution side discarded the load or not, and in no
  other cycle. A load with no report is taken as a hit.
- A miss report names the fill buffer that will serve it on ``ld_miss_id``. An
  identifier may be held by one missed load at a time, so the load pipe must
  not name it in a new miss report while a load still holds it.
- A fill is signalled on ``ld_fill_valid`` and ``ld_fill_id`` no earlier than
  the cycle of the miss report that names its identifier, and it may come in
  that same cycle. A fill that names no missed load is ignored.

After a miss the load waits in the block for its fill and is then issued once
more, with a longer predicted latency so that its dependents follow its second
report.

Inside the block the reports are registered at the east edge, turned into
slot verdicts in the spine and driven from there to all eight slices, which
apply them in the cycle they arrive. That hop is held to 600 ps, so the
``ld_`` budget of 625 ps outside the block cannot be traded against it. The
four-cycle report rule belongs to the same timing, because a later report
would hold each load slot longer than the nine slots of a port allow.


AHB-Lite
--------

The west edge has a 32-bit AHB-Lite slave on ``clk_fabric`` for the latency
table, the event and occupancy counters and the status. It takes single word
transfers. Fabric registers answer with no wait state, and core registers wait
about six fabric cycles while the access crosses into the core domain and back.
A transfer of another size or an unaligned address gets an ERROR response, and
so does a core-register access while the core domain is in reset. The register
map is in the interface specification, section AHB-Lite registers.


Clocks and resets
-----------------

===================  ===============================================================
Pin                  Use
===================  ===============================================================
``clk_core``         core clock, 800 MHz, in both modes (it also makes the phases)
``clk_fabric``       AHB-Lite clock, 500 MHz, asynchronous to the core, func only
``rst_core_n``       core-domain reset, asynchronous, active low
``rst_fabric_n``     fabric-domain reset, asynchronous, active low
===================  ===============================================================

Both resets are synchronized inside the block, so they can be asserted and
released at any time. Either may be asserted alone, in mid-traffic, and the
two domains may leave reset in either order. While the core domain is in reset
the block returns no credits, issues nothing and reports no completions, and
it ignores ``disp_``. The effect of each reset alone is given in the interface
specification, section Resets.


Scan
----

=====  =============  ===========  ==========================================
Mode   ``scan_mode``  ``scan_en``  Clocks
=====  =============  ===========  ==========================================
func   0              0            ``clk_core``, ``clk_fabric``
shift  1              1            ``clk_core`` only, shift at 200 MHz
=====  =============  ===========  ==========================================

The block has eight chains, from
``scan_in[j]`` to ``scan_out[j]``. Chain j passes through the top's own segment
j and then chain j of slices 0, 4, 1, 5, 2, 6, 3 and 7, in that order. At 24
entries each slice has 4,614 scan flops and contributes 576 or 577 of them to
each chain.

In shift mode the block makes four phases from ``clk_core``, a quarter of the
5 ns shift period apart. Phase 0 clocks the top and slices 0 and 4, phase 1
slices 1 and 5, phase 2 slices 2 and 6, and phase 3 slices 3 and 7. Shift runs
in bursts of whole periods while ``scan_mode`` and ``scan_en`` are both 1, and
the phases rest low between bursts and in func mode. ``scan_phase`` toggles
at every rising edge of phase 0, which is the edge that captures ``scan_in``,
so the tester aligns to it. ``scan_out`` is launched by phase 3. The timing
of both, and the rules for ending a burst and for changing ``scan_mode`` (only
with ``clk_core`` low and the phases at rest), are in the interface
specification, section Scan shift. A capture is a func-mode cycle between two
bursts. The chains cross from one phase to the next through lockup latches in
the top, three on each chain. The latches add no shift stage, so a chain
shifts like a plain register of its length. The chain definitions give the
length and order of each chain.

The four phase registers, the ``scan_phase`` register and the first stage of
each reset synchronizer are not on any chain.


Power
-----

The block is fed through bumps at a 40 um pitch over its whole area,
alternating VDD and VSS. On the present die estimate that is a grid of 5 by 16
bumps, 40 of each net. M8 and M9 of the block carry power only, with each bump
landing on the M9 strap of its net. The block has no other supply pins.

The static IR drop inside the block, from the bumps to the cell rails, is held
to 3% per rail at 1.25 times the power of each of two workloads: the functional
power virus and continuous shift of random data through every chain. The shift
phases are staggered so that only two slices switch at each edge.


Constraints
-----------

The constraints are kept by level and mode: ``iq_top_func.sdc`` and
``iq_top_shift.sdc`` for the block, and ``iq_slice_func.sdc`` and
``iq_slice_shift.sdc`` for the slice, with a common file of derates.

- Both modes use 40 ps of setup and 8 ps of hold uncertainty and a 5% derate,
  and are signed off at SS and FF.
- In func, ``scan_mode`` and ``scan_en`` are set to 0. ``clk_core`` and
  ``clk_fabric`` are asynchronous, and every path between them belongs to the
  AHB-Lite handshake. The port budgets are listed in the specification,
  section Budgets.
- In shift, ``scan_mode`` and ``scan_en`` are set to 1 and the four phases
  are generated from ``clk_core``. Every top register runs on phase 0, so the
  functional ports keep their budgets against it.
- The reset pins are bounded by one period of the clock that samples them, and
  their hold is not checked because a synchronizer follows.
