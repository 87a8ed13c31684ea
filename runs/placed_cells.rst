Placed cells by class (runs c06 and t11)
========================================

The block places 497,050 cells: eight slices of 56,726 (run c06) and the
top's own 43,242 (run t11). The *Leuser-IQ specification*, section Size,
plans 223,000. Of the 274,050 beyond it, 150,776 come from synthesis (45,344
a slice against 26,000, and 11,024 in the top against 15,000) and 123,274 from
the layout steps (11,382 a slice and 32,218 in the top). The top's count of
11,032 after synthesis holds the eight slice instances. Placed cells here are
counted as the sign-off counts them, without taps, row ends, fill and macros,
and the totals below match its ``placed_cells`` and ``cell_area_um2`` at both
levels.

Counting
--------

``scripts/count_cells.tcl`` reads one stage database and sorts every instance
by its cell and its name, and by the stage that first held it. Names survive
sizing and legalization, so each stage reads the list that the previous stage
wrote. ``make cell-account`` runs it on ``1_synth``, ``3_place``, ``4_cts``,
``5_1_grt`` and ``6_final`` of both levels, on two threads, and writes
``build/account/slice.txt`` and ``top.txt``. ``ACCOUNT_DIR`` moves the output.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
   * - synthesis logic
     - present in the synthesized database
   * - lockup latches
     - ``g_chain[*].u_lockup_*`` (in the RTL)
   * - port buffers
     - ``input*``, ``output*``
   * - tie cells
     - tie cells added in layout
   * - design repair
     - ``load_slew*``, ``max_length*``, and ``rebuffer*`` first seen at
       placement, where timing-driven global placement runs the design repair
   * - setup repair
     - ``rebuffer*`` and ``remap*`` (rebuilt gates) first seen at the clock
       tree or later
   * - clock tree
     - ``clkbuf*``, and the top's ``clock_root*`` and ``clock_delay*``
   * - hold repair
     - ``hold*``
   * - taps and row ends, filler, decap
     - by cell (``TAPCELL``, ``FILLER``, ``DECAP``)

Nothing fell outside these classes at either level.

Slice (run c06)
---------------

Counts at each stage, and area at ``6_final`` as a share of the placed area.

.. list-table::
   :header-rows: 1

   * - Class
     - 3_place
     - 4_cts
     - 5_1_grt
     - 6_final
     - Area (um2)
     - Share
   * - synthesis logic (45,344 synthesized)
     - 45,051
     - 44,243
     - 44,222
     - 44,222
     - 6,270.09
     - 85.9%
   * - port buffers
     - 854
     - 841
     - 838
     - 838
     - 67.00
     - 0.9%
   * - tie cells
     - 1
     - 1
     - 1
     - 1
     - 0.04
     - 0.0%
   * - design repair
     - 7,512
     - 6,763
     - 6,556
     - 6,556
     - 499.25
     - 6.8%
   * - setup repair
     - 0
     - 1,730
     - 2,293
     - 2,293
     - 187.92
     - 2.6%
   * - clock tree
     - 0
     - 268
     - 268
     - 268
     - 62.52
     - 0.9%
   * - hold repair
     - 0
     - 1,350
     - 2,548
     - 2,548
     - 214.74
     - 2.9%
   * - **placed**
     - **53,418**
     - **55,196**
     - **56,726**
     - **56,726**
     - **7,301.55**
     - 100%
   * - taps and row ends
     - 2,047
     - 2,047
     - 2,047
     - 2,047
     - 59.69
     -
   * - filler
     -
     -
     -
     - 28,506
     - 589.64
     -
   * - decap
     -
     -
     -
     - 26,780
     - 4,310.31
     -

The slice's placed cells are synthesis logic to 86% of their area. It has no
lockup latches, since all 24 are in the top. What the stages added, from the
flow logs:

- Placement: 782 input and 149 output buffers (``RSZ-0027``, ``RSZ-0028``),
  of which 854 stay, and 7,508 buffers from timing-driven global placement.
  The design repair after it added 4 (``Inserted 4 buffers in 4 nets``).
  Placement took out 115 synthesized buffers and 178 inverters.
- Clock tree: 268 clock buffers (``CTS-0018``). Setup repair inserted 644
  buffers, removed 833 and rebuilt logic into 1,158 new gates, in place of
  808 synthesized ones. Hold repair inserted 1,350.
- Global routes: the design repair inserted 1 buffer, setup repair 648
  (removing 317) and hold repair 1,198.

Top (run t11)
-------------

.. list-table::
   :header-rows: 1

   * - Class
     - 3_place
     - 4_cts
     - 5_1_grt
     - 6_final
     - Area (um2)
     - Share
   * - synthesis logic (11,000 synthesized)
     - 11,000
     - 11,000
     - 10,819
     - 10,819
     - 1,696.37
     - 36.3%
   * - lockup latches
     - 24
     - 24
     - 24
     - 24
     - 5.28
     - 0.1%
   * - port buffers
     - 1,027
     - 855
     - 836
     - 836
     - 65.68
     - 1.4%
   * - tie cells
     - 23
     - 23
     - 23
     - 23
     - 1.01
     - 0.0%
   * - design repair, added in placement
     - 16,191
     - 12,551
     - 10,362
     - 10,362
     - 986.07
     - 21.1%
   * - design repair, added on global routes
     -
     -
     - 15,405
     - 15,405
     - 1,415.56
     - 30.3%
   * - setup repair
     - 0
     - 339
     - 425
     - 425
     - 39.12
     - 0.8%
   * - clock tree
     - 0
     - 403
     - 403
     - 403
     - 59.69
     - 1.3%
   * - hold repair
     - 0
     - 5
     - 4,945
     - 4,945
     - 409.88
     - 8.8%
   * - **placed**
     - **28,265**
     - **25,200**
     - **43,242**
     - **43,242**
     - **4,678.66**
     - 100%
   * - taps and row ends
     - 6,390
     - 6,390
     - 6,390
     - 6,390
     - 186.33
     -
   * - filler
     -
     -
     -
     - 27,689
     - 574.13
     -
   * - decap
     -
     -
     -
     - 78,534
     - 20,795.25
     -

Design repair buffers are 60% of the top's placed cells and half of its
area. What the stages added:

- Placement: 471 input and 819 output buffers, of which 1,027 stay, and
  12,807 buffers from timing-driven global placement. The design repair after
  it inserted 3,371 buffers in 1,707 nets, and 13 more on the scan enable
  nets (``tools/scan_enable_tree.tcl``), and 23 tie cells.
- Clock tree: 369 tree buffers (``CTS-0018`` over the 15 clock nets), 33 delay
  buffers that balance the branches behind the muxes, and the clock root
  buffer. Setup repair removed 3,875 buffers and inserted 402. Hold repair
  inserted 5.
- Global routes: the design repair inserted 19,250 buffers, of which 15,405
  stay. Setup repair removed 6,083 buffers, inserted 9 and rebuilt logic into
  122 new gates, in place of 181 synthesized ones. Hold repair inserted 3,161
  in func mode and 1,779 in shift mode.

The hold buffers are 8.76% of the top's placed area and 2.94% of the slice's,
as ``signoff/pending`` records.

Design repair on the top's global routes
----------------------------------------

The repair's summary on the global routes of run t11:

.. code-block:: text

   [INFO RSZ-0037] Found 6136 long wires.
   [INFO RSZ-0039] Resized 11825 instances.
   [INFO RSZ-0038] Inserted 19250 buffers in 17187 nets.

It found no slew or load to repair. On the same global routes, before the
repair, the worst slew at a load was 190 ps against a limit of 320 ps, and the
worst load 8.4 fF against 23.0 fF. The summary also counts 15,641 nets that
enter or pass hardened blocks, which the repair holds to a faster edge than
the library limit, and 1,039 nets that it takes to be too near their limits
for what routing may add. ``flow/iq_top/config.mk`` gives about 19,600
buffers, and run t11 inserted 19,250.

This repair was run again on ``4_cts.odb`` in a separate session, with the flow's
layers, adjustments and excluded cells. It inserted exactly the 19,250
buffers again, and each new buffer was traced back to the net that it split.
Traced back to the nets that stood before the repair, the 17,187 nets of its
count are 15,039: 664 buffers went into 578 nets from input ports, and
18,586 into 14,461 nets from cells to cells. These 14,461 are set against the
10,720 nets from cells to cells that the repair left alone.

.. list-table::
   :header-rows: 1

   * - Before the repair
     - Buffered nets
     - Nets left alone
   * - worst slew at a load, median (10% to 90%)
     - 90 ps (67 to 111)
     - 32 ps (20 to 54)
   * - nets with a load slew over 71 ps
     - 12,325
     - 249
   * - global route length, median (10% to 90%)
     - 82 um (33 to 108)
     - 7 um (2 to 26)
   * - with a pin on a slice
     - 4,859
     - 794
   * - with a route over a slice
     - 5,499, by 1.1 um at the median
     - 812
   * - neither, and no pin box over a slice
     - 8,947
     - 9,905
   * - driven by a buffer of an earlier repair
     - 12,245
     - 1,528

The repair buffers for edge rate. It works to about 70 ps at the loads, under
a quarter of the 320 ps limit, and the nets that it buffers are those longer
than about 30 um. Most of them do not cross a slice: they run in the spine
and the channels between the slices. 12,245 are segments of the buffer chains
that the placement's repair had built, and they took 16,173 of the buffers.
Most nets were split once (11,292 got one buffer, 2,489 two, and 680 three or
more). A sample:

.. code-block:: text

   net       driver              loads  slice pins  route (um)  over a slice (um)  layers  load slew (ps)  buffers
   _03755_   INVx1_ASAP7_75t_SL  2      0            63.8        0.0              M1-M4   121.8           1
   net10251  BUFx3_ASAP7_75t_L   1      0            90.6        0.0              M1-M7    80.4           3
   net11961  BUFx2_ASAP7_75t_L   8      0            70.7        0.0              M1-M5    79.5           1
   net17073  BUFx2_ASAP7_75t_SL  1      0            69.5        0.0              M1-M3   107.2           1
   net2722   BUFx3_ASAP7_75t_R   1      0           122.5       33.9              M1-M7   108.1           1
   net4339   BUFx3_ASAP7_75t_L   2      1           131.7       40.1              M1-M7   125.3           2
   net8064   BUFx3_ASAP7_75t_R   3      0           107.7        0.0              M1-M7   110.8           1

Layer assignment
----------------

A layer assignment would spare few of these buffers. ``set_layer_rc`` changes
only the estimate, not the wires, so layers were tried on the routes
themselves:

.. list-table::
   :header-rows: 1

   * - Routing of the top's signals
     - Global route
     - Buffers inserted
     - Nets
     - Long wires
   * - M2 to M7, as the flow routes
     - 2 edges over the adjusted capacity
     - 19,250
     - 17,187
     - 6,136
   * - M6 to M7 for the 14,496 buffered nets found by name, M2 to M7 for
       the rest
     - 587 edges over the adjusted capacity, all with free tracks
     - 18,886
     - 16,624
     - 7,337
   * - M4 to M7 for every signal (``set_routing_layers -signal M4-M7``)
     - fails: 2,584 nets must cross the spine beside slices 2 and 6 on 2,428
       tracks
     - 25,858, with congestion allowed
     - 17,952
     - 9,759

The upper layers take 364 buffers off, under 2%. Their lower resistance is
lost to the longer routes up to M6 and M7 (median 90 um against 82 um), and the
capacitance per micron, which with the driver sets most of the edge, is about
the same on every layer (0.15 to 0.19 fF/um in the kit's values). Raising the
floor for every signal does not route. What would spare most of the buffers is
the edge target that the repair applies to nets among hardened blocks, a
setting of the layout tool. ``flow/iq_top/config.mk`` keeps the repair on
because the slew and hold repairs on global routes need it. This account
changes nothing.

Commands
--------

.. code-block:: sh

   make cell-account ACCOUNT_DIR=<folder>

The repair was rerun in the layout tool, on two threads, as follows. The
trace of buffers and the figures in the tables above were taken in the same
session. For the M6 to M7 trial the layer range was set on the traced nets
before ``pin_access``, and the M4 to M7 trial changed the signal range and
added ``-allow_congestion`` to ``global_route``.

.. code-block:: tcl

   define_corners slow fast
   # ASAP7 SS views of the RVT, LVT and SLVT cells and iq_slice_slow.lib
   foreach library $slow_libraries { read_liberty -corner slow $library }
   # the FF views and iq_slice_fast.lib
   foreach library $fast_libraries { read_liberty -corner fast $library }
   read_db build/flow_top/results/asap7/iq_top/base/4_cts.odb
   read_sdc build/flow_top/results/asap7/iq_top/base/4_cts.sdc
   source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
   set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
   set_global_routing_layer_adjustment M2-M7 0.25
   set_routing_layers -clock M4-M7
   set_routing_layers -signal M2-M7
   pin_access
   global_route -congestion_iterations 30
   estimate_parasitics -global_routing
   report_check_types -max_slew -max_capacitance -max_fanout
   repair_design -verbose

Not checked
-----------

- The rerun stopped after the design repair. Setup, hold and detailed routing
  were not run on the layer trials, so their effect on timing and on the
  final count is unknown.
- Only the ranges M6 to M7 and M4 to M7 were tried.
- The net sample covers the top's repair on global routes. The slice's design
  repair (6,556 buffers, nearly all from timing-driven global placement) was
  counted but not traced.
