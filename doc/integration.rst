Leuser-IQ integration notes
===========================

Leuser-IQ is the issue scheduler of one core. It sits between rename and the
register-file read and listens to the load pipe. The block, ``iq_top``, places
one hardened slice (``iq_slice``) eight times in two columns beside a central
spine, and is delivered as one hard block in ASAP7 at 800 MHz, 202.014 by
666.36 um (the outline at RTL freeze, built in runs c19 and t37). The port
and cycle contract is the interface specification, *Leuser-IQ interface*, and
the design is described in the *Leuser-IQ specification*. Neither is repeated
here.

The block is built in run c19 for the slice and t37 for the top, the layouts
of the present design. One record ``make signoff`` in a clean checkout of
commit 1645b3a built both and ran the sign-off command on each level for both
workloads, the functional power virus and continuous shift, and both levels
passed in both (runs/top_signoff_t37.rst). Every measured figure below names
its run, and "rec" marks a figure of that record run. Release 1.1 (commit 7436b86, runs c19 and t24) and release 1.0 (commit
6b5c66d, runs c07 and t13) are described by these notes at their own commits.
Coordinates are in um from the south-west corner of the die.

Hold cells take 6.43% of the top's own cell area and 2.06% of the whole
block's (rec). The flat timing of the whole block (t37 with the slices of c19,
rec) leaves +43.2 ps of setup slack at SS and +12.1 ps of hold slack at FF in
both modes. Its thinnest setup path lies inside slice 7, from the source
vector of entry 7 to the request of entry 12.


Views
-----

``make handoff`` collects the views of both levels with a manifest and builds
no layout, so each view comes from the target in the table. File names, the
make variables and the chain definitions are described in Hand-off views at the
end of these notes. The views of the present build are those of run t37 for
the top and c19 for the slice, collected by ``make handoff`` on the record
run's layouts (HANDOFF PASS, 26 views).

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - GDS
     - ``make slice-gds``, copied under its hand-off name by ``make slice-views``
     - ``make top-gds``, with the slice's layout merged
   * - netlist
     - ``make slice-final``
     - ``make top-final``
   * - LEF abstract, Liberty timing model
     - ``make slice-views``
     - ``make handoff-top-views``
   * - SPEF per corner, SDC per mode
     - ``make slice-views``
     - ``make handoff-top-views``
   * - chain definitions, DEF ``SCANCHAINS``
     - ``make chains``
     - ``make chains``


Clocks
------

==============================  ====================  =======  ===========
Clock                           Enters (run t37)      Period   Modes
==============================  ====================  =======  ===========
``clk_core``                    west, y 331.8, M6     1.25 ns  func, shift
``clk_fabric``                  west, y 335.9, M4     2.0 ns   func
``shift_ph0`` to ``shift_ph3``  phase registers       5.0 ns   shift
==============================  ====================  =======  ===========

``clk_fabric`` is asynchronous to ``clk_core`` and carries only the AHB-Lite
slave and its side of the crossing. It is not used in shift mode, where the
top's fabric registers shift on ``shift_ph0``. The four shift phases are made
inside the block from ``clk_core``.

The sign-off report gives the mean arrival of each clock at the registers and
latches that it clocks in the top, measured from the clock pin
(``clock_arrival_*``). For ``clk_core`` and ``clk_fabric`` in func that is the
mean over the port registers, from which the port budgets count.

Insertion delay, in ps:

=================================================  =====  ===  ===  ===  ========
Clock                                              Mode   SS   TT   FF   Run
=================================================  =====  ===  ===  ===  ========
``clk_core``                                       func   602  428  328  rec, t37
``clk_fabric``                                     func   565  398  302  rec, t37
``clk_core`` (registers at its root)               shift  115  77   56   rec, t37
``shift_ph0``                                      shift  741  517  389  rec, t37
``shift_ph1``                                      shift  828  556  407  rec, t37
``shift_ph2``                                      shift  819  557  410  rec, t37
slice ``clk``, from the slice pin                  both   228  178  151  rec, c19
=================================================  =====  ===  ===  ===  ========

In shift mode ``clk_core`` clocks only the registers at its root, the phase
and scan enable registers. ``shift_ph3`` clocks slices 3 and 7
and no register of the top, so the report gives no figure for it.

Shift runs in bursts. The rules at the pins are given in the interface
specification, section Scan shift, and come to this:

- A shift period is four core cycles, from E0 to E3. ``shift_ph0`` rises at
  E0, ``shift_ph1`` at E1, ``shift_ph2`` at E2 and ``shift_ph3`` at E3, and each
  stays high for two core cycles. Phase 0 clocks the top and slices 0 and 4,
  phase 1 slices 1 and 5, phase 2 slices 2 and 6, and phase 3 slices 3 and 7.
- A burst is a run of whole periods. It starts from rest at the third of
  three core edges in a row at which ``scan_mode`` and ``scan_en`` are both 1,
  so E0 comes two core edges after ``scan_en`` is first sampled high. Each
  later period starts at the edge after an E3 at which both are still 1, and
  the burst ends at the first such edge at which either is 0. The phases then
  rest low, as they do in func mode.
- ``scan_en`` is sampled at every core edge: stable from 625 ps before the
  edge until the edge. A register in the top samples it and drives every
  scan-enable pin of the top and the slices, and holds within a period, so
  ``scan_en`` is not read between E0 and E3. ``scan_en`` must be 0 at the last
  two core edges before ``scan_mode`` falls.
- ``scan_mode`` may change only while ``clk_core`` is low and the phases are at
  rest, because each core clock mux gates ``clk_core`` with a plain AND. With
  the clock running that is 100 to 400 ps after a falling edge at the pin.
  ``clk_fabric`` may be at either level then, or stopped, but no rising edge
  of it may come within 400 ps of the change. A capture is a func cycle
  between two bursts.
- ``scan_phase`` toggles at every E0, and the tester finds E0 from it. A
  capture edge after a burst may clear it instead of toggling it.
- ``scan_in`` is captured at E0 and must be stable from E2 until the next E0.
  ``scan_out`` changes after E3 and is valid from E1 of the next period
  through its E3.


Resets
------

Both resets are asynchronous and active low. Each enters through a two-stage
synchronizer of its own domain, so it can be asserted and released at any
time, alone or with the other, in mid-traffic, and the domains may leave reset
in either order. The constraints bound the path from each reset pin to its
synchronizer by one core period (one fabric period for ``rst_fabric_n`` in func
mode), and its hold is not checked.

.. list-table::
   :header-rows: 1

   * - Pin
     - During reset
     - After release
   * - ``rst_core_n``
     - from the fourth rising edge of ``clk_core`` after the pin falls,
       ``iss_valid``, ``iss_dst_valid``, ``disp_done_valid`` and
       ``disp_credit_*`` are 0 and ``disp_`` is ignored, and core-register
       accesses get an ERROR response while the fabric side sees the core in
       reset
     - the whole capacity is returned as credits three rising edges of
       ``clk_core`` after the pin rises
   * - ``rst_fabric_n``
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and core registers keep
       their values
     - an address phase sampled at the second rising edge of ``clk_fabric``
       after the pin rises, or earlier, is ignored, so the master must be held
       off until the edge after it

In func mode the core reset also brings the shift phases to rest. The second
stage of its synchronizer is on a chain, so after a burst it holds shifted
data. The effect of each reset alone is given in the interface specification,
section Resets.


Port budgets
------------

The external delays are the block's timing contract with its neighbours. Each
counts from the mean arrival of its clock at the port registers (Clocks), and
the time left inside is the period less the external delay and the 40 ps of
setup uncertainty. The minimum delays are zero, so a neighbour's signal may
change at that reference edge but not before it. The top's SDC views carry the
delays against the register clock pin nearest that mean.

Budgets in functional mode, with the worst slacks of run t37 (setup at SS,
hold at FF), in ps. They were read in timer sessions of the sign-off's final
database of the top, one corner a session, with the sign-off's extraction of
that corner, the slices by their timing models and the functional
constraints with the derates; the worst setup and hold slacks of those
sessions (+51.8 and +2.8 ps) are the sign-off's.

=================  ==============  ========  ===========  ======  ======
Ports              Clock           External  Left inside  Setup   Hold
=================  ==============  ========  ===========  ======  ======
``disp_`` inputs   ``clk_core``    550       660          +88.6   +29.8
``disp_`` outputs  ``clk_core``    550       660          +224.8  +71.8
``iss_`` outputs   ``clk_core``    500       710          +223.8  +45.0
``ld_`` inputs     ``clk_core``    625       585          +136.3  +15.4
``ahb_`` inputs    ``clk_fabric``  900       1,060        +382.9  +2.8
``ahb_`` outputs   ``clk_fabric``  900       1,060        +657.0  +106.7
=================  ==============  ========  ===========  ======  ======

In shift mode every register of the top runs on ``shift_ph0``, and the
functional ports keep the same external delays against it. Every scan-enable
pin is 1 at every shift edge, so no register of the top takes D there, and
the shift constraints leave out the D checks. In func mode ``scan_in``,
``scan_out`` and ``scan_phase`` get 625 ps, and ``scan_en`` is held at 0, as
is the scan enable register. ``scan_mode`` is timed against ``clk_core`` at
the pin, because the clock muxes and the phase and scan enable registers
that take it sit at the root of the clock: it may change 100 to 400 ps after
a falling edge, each mux's AND gate checks it against the next rising edge,
and each mux's AND-OR cell holds it steady while the phase is high (a data
check against the phase's rise at the next core edge, with +320.4 ps at SS on
t37). In shift mode
``scan_en`` gets 625 ps against the phase and scan enable registers, which
sample it at every core edge, ``scan_in`` 2,500 ps against ``shift_ph0``,
``scan_out`` 2,500 ps against ``shift_ph3``, and ``scan_phase`` 3,750 ps
against ``shift_ph0``, because it is read a core cycle after it toggles. The
scan enable register's paths to the scan-enable pins of the registers, gates
and slices get two core cycles, with +588.4 ps at SS on t37, at slice 4.

The spread of clock arrival at the port registers is small against these
budgets. The report's ``port_skew_ns`` is the largest of the figures below,
33.3 ps for ``clk_fabric`` at SS (rec, t37).

Clock skew at the port registers, in ps:

==============  =====  ====  ====  ====  ==============  ========
Clock           Mode   SS    TT    FF    Sign-off limit  Run
==============  =====  ====  ====  ====  ==============  ========
``clk_core``    func   15.7  15.8  17.4  62.5            rec, t37
``clk_fabric``  func   33.3  21.5  15.2  100             rec, t37
``shift_ph0``   shift  23.5  18.3  16.8  250             rec, t37
slice ``clk``   func   12.8  12.7  12.8  62.5            rec, c19
==============  =====  ====  ====  ====  ==============  ========


Pins
----

The block has 1,295 signal pins. Each group is held to a region that
``flow/iq_top/pins.tcl`` finds from the placed slices, and the pin placer
spreads the group within it. North and south pins are on the vertical layers M5
and M7, east and west pins on the horizontal layers M4 and M6. Rows of slices
are counted from the north, and the channels between them are about 5.3 to
5.5 um high.

.. list-table:: Pins of run t37, from its final DEF
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Region
     - Placed
     - Layers
   * - north
     - ``disp_``, in and out
     - 508
     - x 41.04 to 160.97, the spine and the inner half of each slice beside it
     - x 82.8 to 118.7
     - 291 on M5, 217 on M7
   * - south
     - ``iss_``
     - 664
     - x 41.04 to 160.97
     - x 75.2 to 127.5
     - 380 on M5, 284 on M7
   * - east
     - ``ld_``
     - 14
     - channel between rows 2 and 3, y 330.53 to 336.00
     - y 330.5 to 335.8
     - 10 on M4, 4 on M6
   * - west
     - ``ahb_``
     - 86
     - channel between rows 1 and 2, y 495.84 to 501.12
     - y 495.9 to 500.5
     - 49 on M4, 37 on M6
   * - west
     - ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_phase``
     - 15
     - channel between rows 2 and 3, y 330.53 to 336.00
     - y 330.5 to 335.9
     - 9 on M4, 6 on M6
   * - west
     - ``scan_out``
     - 8
     - below row 4, y 0 to 5.38
     - y 4.9 to 5.3
     - 5 on M4, 3 on M6

The block routes its signals on M1 to M7 over its whole area, and M8 and M9
carry its power grid, so no layer over it is left for chip wiring. Inside the
block every slice has its pins on its east edge, facing the spine. None of
this changes the block's own pin edges.


Power
-----

The block has two supply nets, VDD and VSS (0.7 V nominal), and no supply
pins other than its bumps. The bumps sit at a 40 um pitch over the whole die,
alternating VDD and VSS along rows and columns: 5 columns by 16 rows, 40 of
each net, centred on the die with a VDD bump at (21.0, 33.2) in the south-west
corner. Each bump lands on the M9 straps of its net under its 16 um pad.
``signoff/iq_top_bumps.toml`` lists the feed points (336 for VDD and 360 for
VSS in the IR check of t37) and is the supply of that check. It is written
from the top's grid by ``flow/iq_top/bumps.tcl`` (``make top-bumps``).

The static IR drop is held to 3% per rail at 1.25 times the power of each
workload, the functional power virus and continuous shift. The drops of the
two levels add, so at the workload's own power the top gets 1.8% (12.6 mV)
from the bumps to the slices' M6 supply pins, and the slice 0.6% (4.2 mV) from
those pins to the cell rails.

.. list-table:: Worst rail at the workload's power (%)
   :header-rows: 1

   * - Level
     - Limit
     - Virus, VDD and VSS
     - Shift, VDD and VSS
     - Run
   * - top
     - 1.8
     - 0.766, 1.038 (91.1 mW at TT)
     - 0.555, 0.439 (66.2 mW at TT)
     - rec on t37
   * - slice
     - 0.6
     - 0.254, 0.244 (9.34 mW at TT)
     - 0.176, 0.165 (7.29 mW at TT)
     - rec on c19
   * - both, at 1.25 times the power
     - 3.0
     - 1.274, 1.602
     - 0.914, 0.754
     - rec on c19 and t37

The block's power counts each slice with the power of the slice's own run in
the same workload. The shift workload is the top testbench's shift run on the
final netlist, with its activity taken from a run without cell delays. The
results per rail and workload are in *Leuser-IQ results*, section Static IR
drop.

The virus figures are taken over the stretch of the run in which every slice
picks in every cycle, 275.3 to 335.3 ns at the top (48 core cycles) and 11.6
to 4,001.6 ns in the slice's own run (rec). Over the whole top run the bench
gives 6.1 picks per cycle; the drop over that whole run was not measured on
t37.


Scan
----

=====  =============  ===========  ==========================================
Mode   ``scan_mode``  ``scan_en``  Clocks
=====  =============  ===========  ==========================================
func   0              0            ``clk_core``, ``clk_fabric``
shift  1              1            ``clk_core`` only, shift at 200 MHz
=====  =============  ===========  ==========================================

The block has eight chains, from ``scan_in[j]`` to ``scan_out[j]``. Chain j
passes through the top's own segment j on phase 0 and then chain j of slices
0, 4, 1, 5, 2, 6, 3 and 7, in that order, so it crosses from one phase to the
next three times and never back. A lockup latch in the top sits at each
crossing, after slices 4, 5 and 6, 24 latches in all. The latches add no shift
stage. The chains of the t37 and c19 netlists are 4,922 to 4,931 flops long, and
chains 2, 5 and 7 are inverted. Chain definitions below gives the format and the
length of each chain, and ``make chains-check`` checks them against a shift
simulation of the final netlists.

The four phase registers, the ``scan_phase`` register, the two scan enable
registers, the release register of the fabric clock mux and the first stage
of each reset synchronizer are not on any chain. At every shift edge every
clock gate is held open by the scan enable register.


Rules for the neighbours
------------------------

The block relies on these rules at its ports. They are given in full in the
interface specification, sections Dispatch and credits, Sources and
readiness, and Loads, verdicts and replay.

Rename:

- Credits are kept per port class and start at zero. The block returns its
  whole capacity in the first cycle after the core reset, and rename sends a
  micro-op only while it holds a credit of its port class.
- A source must be sent ready if its producer's completion was on
  ``disp_done_`` in an earlier cycle, and not ready otherwise (an unused source
  may be sent ready). A source sent not ready whose producer completed earlier
  is never woken, and its micro-op waits for ever.
- A tag may be given to a new producer only from the cycle after rename has
  seen the completion of its last producer.

Execution side:

- Bit s of ``iss_vec`` names the load that was last on ``iss_`` with slot s.
  The execution side keeps each slot's last report until the slot's next load
  is on ``iss_`` and judges every op that carries the bit once: a hit clears
  the bit, and a miss discards the op. A later report never discards an op
  that was judged.
- An op cancelled by a miss is issued again, so it can appear on ``iss_`` more
  than once, and only its last issue is not cancelled.
- A load's own slot is taken from ``iss_slot`` (slot 9p plus
  ``iss_slot[4p+3:4p]`` for issue port 4+p), not from its vector.

Load pipe:

- ``ld_valid[p]`` comes exactly four cycles after each load on issue port
  4+p, whether the load was discarded or not, and in no other cycle.
- A miss identifier names one missed load at a time. It is named in a new miss
  report only from the cycle after the fill of its previous miss, and a fill
  comes no earlier than the miss report that names it.

The AHB-Lite master uses single word transfers. Core registers add about six
fabric cycles of wait states, and the register map is in the interface
specification, section AHB-Lite registers.


Open
----

- The slice's timing model is up to 2.9 ps optimistic on setup at 30 ps of
  pin slew and 6.6 ps at 100 to 140 ps, on up to 228 of 1,566 setup arcs a
  corner (``make handoff-slice-views-check`` fails; Slice model against the
  layout, below). The top's sign-off reads it; timed with the model's check
  tables filled from the timer, the 1.1 top (t24) kept its worst setup slack
  at +77.89 ps and its worst hold slack at +12.17 ps, and the worst path
  into a slice input lost 0.10 ps. This was not repeated on t37.
- The stretch of the virus in which every slice picks in every cycle lasts
  only 48 core cycles (60 ns), so the window's power and IR drop are averaged
  over that short time.

Hand-off views
--------------

``make handoff`` collects the views of the final layouts of both levels in
``build/handoff/`` and writes a manifest beside them. It rebuilds no layout.
The slice's views come from its own flow (``make slice-views``), and the top's
GDS and netlist from its final stage. The top's SPEF per corner, its SDC per
mode, its abstract and timing model and the chain definitions are made by the
target from the top's final database and the final netlists. A missing view fails the target, and so does
a top GDS that does not place the slice's own layout exactly eight times, or a
top timing model or abstract that differs from the layout (Top views against
the layout, below).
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
     - ``iq_top.lef``
   * - Liberty timing model
     - ``iq_slice_slow.lib``, ``iq_slice_typ.lib``, ``iq_slice_fast.lib``
     - ``iq_top_slow.lib``, ``iq_top_typ.lib``, ``iq_top_fast.lib``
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
   * - comparison of the model and abstract with the layout
     -
     - ``iq_top_views.txt``

Each corner of the top's SPEF is extracted from the final database in a
session of its own, with the Liberty of that corner. The ASAP7 kit has one set
of extraction rules, so the three SPEF files of a level hold the same
parasitics, and the corners differ only in the Liberty that goes with them.

The top's SDC of each mode is its source constraints read again on the final
layout, at SS and FF with the extracted wires and propagated clocks, and
written out. The port delays refer to the register clock pin nearest the mean
arrival of the final tree. That pin can differ from the one in the flow's own
final constraints, which was chosen when the tree was built.

The top's timing model is written like the slice's, one corner a session
from that corner's SPEF and the functional constraints, without the port
drivers and derates, and with its arcs counted from the clock ports
(``clk_core``, ``clk_fabric``). The writer leaves out path exceptions with
``-through`` or ``-to``. In the functional constraints these are the bounds
between the core and fabric clocks, which lie inside the top. The
abstract blocks every layer that the top uses over the whole die, M8 and M9
included, and gives the signal pins as placed.

The shift mode has no timing model. Its clocks ``shift_ph0`` to ``shift_ph3``
are generated inside the top at the outputs of the clock muxes, a quarter of
the 5 ns shift period apart, and a Liberty model can relate its checks and
delays only to its clock pins. The scan ports would then be timed against
``clk_core`` alone, with no account of the phase at which ``scan_in`` is
captured or ``scan_out`` launched. At the chip, shift is driven by the tester
through the scan ports, so the integration times shift mode with the top's
netlist, its SPEF and ``iq_top_shift.sdc``, which carries the generated clocks.

The inputs are make variables, and can point at another build when the views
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
   * - ``HANDOFF_CHECK_DIR``
     - ``build/handoff_check``
     - port times of the layout and the reports of the comparison
   * - ``HANDOFF_TOP_GDS``
     - ``6_final.gds`` of the top's final results
     - the GDS that the abstract is compared with
   * - ``HANDOFF_MODEL_POINTS``
     - ``0/0/4 30/30/20 60/60/10 100/140/40 200/200/40``
     - clock port slew, data port slew (ps) and external load (fF) of each
       point at which the models are compared
   * - ``HANDOFF_MODEL_ADDED_SLEWS``
     - ``120``
     - slews (ps) added to the indices of the top model's check tables
   * - ``HANDOFF_SLICE_DB``
     - ``6_final.odb`` of the slice's final results
     - the routed slice that ``make handoff-slice-views-check`` times

Top views against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-views-check`` holds the top's timing model and abstract to the
layout, and ``make handoff`` runs it before it collects the views. The report
``iq_top_views.txt`` is collected only when every comparison passes. On a miss
it stays in ``HANDOFF_CHECK_DIR`` as ``iq_top_views.txt.part``, its misses are
printed, and the target fails.

The model is written from the top's routed netlist with the slice's Liberty
model, not from the flat design, one corner a session
(``flow/iq_top/views.tcl``). The writer's setup and hold tables at the inputs
grow too slowly with the data port's slew on inputs with a long wire from pin
to first cell (see the results below), so each of these tables is then filled
with the timer's own figures at the table's index points: the same session's
inputs time the routed top at every pair of clock port slew and data port
slew of the table's two indices, 81 points a corner
(``flow/iq_top/model_slews.tcl``), and ``scripts/model_tables.py`` writes
them into the writer's model in place of its figures. The indices are the
writer's (0, 5, 10, 20, 40, 80 and 160 ps, and the largest slew that the
port allows, 268 to 320 ps) with 120 ps added (``HANDOFF_MODEL_ADDED_SLEWS``):
before it was added, a probe at 120 ps on the clock and data ports found
the straight line across the writer's step from 80 to 160 ps missing the
timer by 2.0 ps on one setup arc and 2.4 ps on one hold arc at SS. The
writer's clock-to-output arcs, pin loads and limits, and the pulse width,
period and clock tree arcs of the clock pins stay as written. A check that
the timer gives for an input against a clock, where the writer has other
checks of that input against that clock but not this one, is added to the
model as a timing group of its own on the template of those checks, filled
at the same points: the writer leaves out the setup and hold of a falling
``scan_mode`` against the rising edge of ``clk_fabric``, which the layout
holds at the fabric clock mux's gate. The filling
stops with an error, and writes no model, on a check without a figure for
every point, on a figure of an input against a clock that the model does not
check it against, on figures timed on other points than those listed, and on a
file that ends early; ``make handoff-views-bad-inputs`` shows each.

For the comparison the layout is read the same way as for the model, one
corner a session (``flow/iq_top/compare_model.tcl``): the top's final
database, the slice's Liberty and the top's SPEF of that corner, and the
functional constraints without port drivers and derates, with propagated
clocks and no source latency. The session measures on the layout:

- setup and hold at each input: the input gets an arrival at time zero from
  one clock, and the worst check of that clock that it reaches gives data
  arrival less clock arrival at the check plus the library setup time, or
  clock arrival less data arrival plus the library hold time. Launch and
  capture are on the same clock, as in the model, which leaves the bounds
  between the two clocks out.
- clock-to-output at each output: the earliest and latest arrival at the port
  for each launching clock edge, counted from that edge at the clock port,
  with the constraints' own port delays in place.

Both are measured at five points (clock port slew, data port slew and
external load): point 0 is the constraints' own port conditions, with ideal
edges at the ports and the 4 fF of ``set_load``; points 1 to 4 are 30/30 ps
and 20 fF, 60/60 ps and 10 fF, 100/140 ps and 40 fF, and 200/200 ps and
40 fF, all between the index values of the check tables.
``scripts/compare_views.py``
reads the model and looks each arc up at the point by linear interpolation.
The load of an output is the external load plus the pin capacitance that the
model gives it, and the groups with an ``sdf_cond`` are the early
clock-to-output times. The script fails on an arc outside the tolerance, on a
port or arc found on one side only, and on a file that it cannot read whole.
The pulse width, period and clock tree arcs of the clock pins are not
compared.

The tolerance is 2 ps, or 0.5% of the layout's figure where that is larger.
At point 0 the setup and hold arcs fall on index points of their tables,
which hold the timer's own figures there, so at that point the comparison
judges only how the tables were put together (pin, clock edge, rise and
fall). Elsewhere the model interpolates linearly: its check tables over
steps of slew of at most 40 ps up to 160 ps and one step from 160 ps to the
port's largest slew, where the timer's figures run nearly straight; its
clock-to-output tables over steps of 40 to 160 ps of slew and about 40 fF of
load in the range of use. It sees the wire from the output driver to the
port as a lumped load. A step of 40 fF moves a clock-to-output delay by about 100 ps at SS,
and the tolerance lets the straight line across that step miss the delay by
2 ps, or 2% of the step. The error grows with the delay, hence the share of
the figure beyond 400 ps.

The abstract is compared with the top's GDS. Every signal pin of the LEF must
have a label of its name in the GDS top cell, on the layer of the LEF shape,
and the LEF rectangle must lie inside the pin shape under that label. Every
label of the top cell must be a LEF pin, and no pin shape may be unlabelled.
The macro's size and origin must match the bounding box of the GDS cell to
1 nm. The supply pins ``VDD`` and ``VSS`` have no label in the GDS and are not
compared.

Results on the present layout (t37 with the slice of c19), measured by
``make handoff`` on the record run's layouts, as the worst difference of
model less layout in ps at points 0 to 4, with the number of arcs at each
point. Every arc of the model is within the tolerance at every corner and
point, every arc of the layout is in the model, and the abstract matches the
GDS.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - SS
     - TT
     - FF
   * - setup
     - 943
     - 0.00, -0.37, +0.87, -1.14, -0.30
     - 0.00, -0.42, +0.80, -1.11, -0.45
     - 0.00, -0.39, -0.82, -0.75, -0.31
   * - hold
     - 945
     - 0.00, +0.35, -0.87, +1.12, +0.26
     - 0.00, +0.39, +0.56, +1.08, +0.44
     - 0.00, +0.40, +0.75, +0.74, +0.51
   * - clock-to-output, late
     - 1,638
     - +1.74, -1.65, -3.25, +1.22, +1.59
     - +1.64, -1.68, -1.14, +0.93, +1.20
     - +1.63, -1.86, -1.27, +0.80, +0.96
   * - clock-to-output, early
     - 1,638
     - -1.62, -2.29, -3.82, -1.17, -0.83
     - -1.19, -2.21, -2.20, -1.07, -0.79
     - +1.18, -2.29, -1.95, -1.11, -0.91

The clock-to-output figures beyond 2 ps are within 0.5% of delays near
1,000 ps. The setup and hold arcs include ``scan_mode``, which is timed in
func mode, and its checks against the falling edge of ``clk_fabric`` at the
fabric clock mux's release register, and the setup and hold of a falling
``scan_mode`` against the rising edge of ``clk_fabric`` at the mux's gate,
which the release register's set reaches with ``clk_fabric`` as data. The
writer leaves those two out, and the filling adds them. They come within
0.8 ps of the layout at every corner and point, and at point 0 they are
13.7 ps of setup and 29.7 ps of hold at SS. ``scan_mode`` is asynchronous
to ``clk_fabric``, so a chip-level timer does not time these checks, and the
interface specification gives the window around a change instead (Scan
shift). Against the writer's own tables, at the
writer's index points, the filling moved setup figures by up to +6.0,
+6.0 and +6.1 ps at SS, TT and FF (``ahb_hwdata[2]`` at the table's largest
data port slew, about 277 ps) and the hold figures of ``scan_mode``
against the falling edge of ``clk_fabric`` by up to -2,000 ps, one fabric period,
at every corner (rec).
On 1.1 (t24), a probe run by hand with the same scripts, and not part of the
check, found every arc within the tolerance at every corner at 120/120 ps
and 40 fF, 280/280 ps and 40 fF, 0/200 ps and 4 fF, and 200/0 ps and 4 fF;
it was not repeated on t37.

With the writer's tables as written, the comparison failed on the 1.1 layout
(the release run's ``make handoff``, at commit 7436b86), with every other arc
as above: at point 1 the model asked for less setup than the layout needs, by
up to 3.0 ps against the 2 ps tolerance, on 109, 108 and 118 arcs at SS, TT
and FF, on 63 inputs in all, most of them AHB write data, ``disp_class`` and
``disp_valid`` inputs, and a few of the ``disp_payload``, ``ld_``,
``ahb_haddr`` and ``scan_in`` inputs. Each of them drives 7.7 to 19.5 fF of
wire from its pin to its first cell, which is a hold buffer (HB4xp67) at 40
of them, a repair buffer away from the pin at 22 and an inverter at one. The
miss was not the interpolation between index points: at SS, with 0 ps on the
clock port (an index row of the table), ``ahb_hwdata[14]`` gave model less
layout of 0.00, -0.11, -0.47, -1.78, -3.37 and -4.12 ps at data port slews of
0, 5, 10, 20, 40 and 80 ps, all on index points. In the layout session the
timer adds the wire's own slew (30.5 ps on that net) to the port's slew at
the first cell's input, while the writer's setup table grew more slowly with
the port's slew than that. The 1.0 layout, where each input met a port buffer
inserted by the placement, passed every corner with the writer's tables:
setup +0.97 and -1.45 ps at SS, and every other arc within 1.81 ps.

A trial layout, t25, took the other way out: it buffered every input whose
pin lies more than 10 um from what it meets (``TOP_PORT_BUFFER_REACH_UM =
10``, off in 1.1), 287 more inputs got a buffer at the pin, and the
comparison with the writer's tables then passed at every corner, setup within
+1.21 ps. t25 is not the released layout: it had sign-off's slack, electrical
and clocks groups only, and costs 286 cells (``runs/release_1_1.rst``).

Every port is on both sides, and the abstract matches the GDS on t37: its
1,295 signal pins are labelled in the GDS, each on the same rectangle, and the
macro is 202.014 by 666.36 um at the origin, as the GDS cell is.

The reset pins have no arcs in the model. Both resets enter two-flop
synchronizers, and the constraints bound each by ``set_max_delay`` with
``-ignore_clock_latency``, which a model arc cannot express. The first
comparison, on the 1.0 models as released, found the writer counting the
clock's insertion delay to the synchronizer into a setup arc, as for a plain
register check, so that the arcs let the reset arrive 247.6 to 513.6 ps later
than the constraints allow. ``flow/iq_top/model_constraints.tcl``, which both
the model's session and the comparison's read, now sets the reset pins false
for the model, and the integration keeps their bound from ``iq_top_func.sdc``.
The 1.0 figures were from the models written again with it, on the 1.0
layout, where every corner passed; the 1.1 models are written with it too.

``make handoff-views-bad-inputs`` runs the comparison on views that are wrong
on purpose, and must see each fail with its line and the good cases pass. The
model cases are a small model with the times that match it
(``tests/cases/views_model.lib`` and ``views_model.times``) and copies made by
the rule: a late delay 10 ps too long, a pin left out, an arc measured that
the model lacks, a cut model, cut times and a missing model. The filling of the check tables
gets the same small model with margins for its four points
(``tests/cases/model_tables.margins``), whole, with one margin left out,
without its end line, with margins of a check that the model lacks on an
input that it checks against that clock (the check is added), and with
margins of an input that the model does not check (the filling stops). The abstract
cases are copies of the top's own abstract against its GDS: a pin moved by
1 um, a pin renamed, a wider macro, and a missing GDS.

Slice model against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-slice-views-check`` holds the slice's timing model
(``iq_slice_CORNER.lib`` of ``make slice-views``) to the routed slice in the
same way as the top's, with ``flow/iq_top/compare_model.tcl`` and
``scripts/compare_views.py``, at the same five points and tolerance, one
corner a session: the slice's final database and its SPEF of the corner, on
the basis on which ``flow/iq_slice/views.tcl`` writes the model
(``flow/iq_slice/model_constraints.tcl``: the functional constraints without
port drivers and derates, ``scan_en`` free, propagated clocks, no source
latency). The supply ports ``VDD`` and ``VSS`` are listed and not compared.
The target is not part of ``make handoff``.

It fails on the 1.1 slice (c19, the release run's layout, at commit
14e6729), for the same cause as the top's model with the writer's tables:
on inputs with a long wire from pin to first cell the writer's setup tables
grow too slowly with the data pin's slew. Model less layout, worst in ps at
points 0 to 4, with the setup arcs outside the tolerance:

.. list-table::
   :header-rows: 1

   * - Arcs
     - Count
     - SS
     - TT
     - FF
   * - setup
     - 1,566
     - +0.70, -2.88, -4.89, -6.58, -6.03 (0, 176, 224, 228, 168 outside)
     - +0.55, -2.85, -4.90, -6.44, -6.05 (0, 194, 218, 223, 170 outside)
     - +0.45, -2.83, -4.91, -6.30, -6.08 (0, 180, 204, 208, 174 outside)
   * - hold
     - 1,566
     - -0.01, +0.40, +1.00, +1.34, +0.15
     - +0.01, +0.49, +0.97, +1.10, +0.17
     - +0.01, +0.43, +0.67, +0.74, +0.10
   * - clock-to-output, late and early
     - 298 each
     - within 0.63
     - within 0.44
     - within 0.36

Most misses are on the broadcast inputs (``bc_in_vec``, ``bc_in_valid``),
some on ``dsp_payload`` and ``scan_in``. Hold and clock-to-output arcs are
within the tolerance.

The top's sign-off reads this model at every slice, and flat timing reads
none. In the top at SS, in a session of the layout tool on the top's final
database with the hand-off's SS SPEF and the functional constraints, the
slice input pins other than the clock see slews of 116 ps at the median,
144 ps at the 90th percentile and 242 ps at most, so the model is used
where it is up to 6.6 ps optimistic. A probe filled the slice's check
tables from the timer with the top's scripts on the slice's basis
(``flow/iq_top/model_slews.tcl`` with
``VIEW_BASIS=flow/iq_slice/model_constraints.tcl``, then
``scripts/model_tables.py`` with 120 ps added, as for the top), on the same
layout. The filled models passed the comparison at every corner and point
(setup within -1.05 ps, hold within +1.00 ps), and the filling moved setup
figures by up to +6.1 ps at the writer's points (``bc_in_vec[3]`` at its
table's largest data slew, about 277 ps). Timed in the same session with the
filled slice models in place of the written ones, the top's worst slacks
hardly moved: setup +77.89 ps in func mode at SS (sign-off reports
+77.5 ps) and +182.52 against +182.48 ps in shift mode, hold +12.17 ps at FF
in both modes, and the worst setup slack of any path into a slice input
went from +117.56 to +117.46 ps. These slacks are of the 1.1 top (t24), and
the probe was not repeated on t37. The slice c19 keeps its written model,
which the top's sign-off reads; filling it in the slice's flow changes the
top's sign-off inputs and needs a record run and a release run of its own.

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
       ``sdc_MODE``, ``chains``, ``scan_def`` or ``views_check``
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

   iq_top/iq_top_shift.sdc top sdc_shift 577829 49d096cc...96b4ff c07-t13 44c5ce7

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

========  ============  ===========  ===============  ========
Chain     Top's flops   Slice flops  Length in flops  Inverted
========  ============  ===========  ===============  ========
0, 4      314           8 x 576      4,922            no
1, 3, 6   314           8 x 577      4,930            no
2, 5, 7   315           8 x 577      4,931            yes
========  ============  ===========  ===============  ========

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

   chain 7: defined as 4931 flops, inverted, 3 lockups; simulation 4931 shifts, inverted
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

