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


Deliverables
------------

Every hand-off view comes from the Makefile and is written under ``build/``,
which is not part of the checkout. The constraints are kept in
``constraints/``.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - State
   * - GDS
     - slice, and the top with the slices merged
     - not built yet
   * - LEF abstract
     - slice, top
     - not built yet
   * - Liberty timing model
     - slice, top
     - not built yet
   * - netlist
     - slice, top
     - not built yet
   * - SPEF
     - slice, top
     - not built yet
   * - SDC, one per mode (``func``, ``shift``)
     - slice, top
     - source constraints written, hand-off copies not built yet
   * - scan chain definitions
     - top
     - not built yet
   * - IR-drop results, for the power virus and continuous shift
     - slice, top
     - not built yet
   * - timing results, both modes at SS and FF
     - slice, top
     - not built yet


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
