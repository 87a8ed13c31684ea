Release 1.1
===========

Release 1.1 is the design at commit 7436b86, on the layouts that one
``SIGNOFF_RELEASE=1 make signoff`` built and judged in a clean clone of that
commit, with ``build/`` a link to an empty folder under ``/var/cache`` and an
empty home. The run rebuilt both levels from the RTL (slice run c19, top run
t24), ran the ECO stage at the end of each level's layout, ran the sign-off
command with ``--release`` for both workloads of each level, and then the
project's own checks. A release run compares its main figures with the
committed ``runs/signoff.csv``, written by the record run of 1.1 at 7eeb667
(:doc:`record_1_1`), and allows nothing open.

Between 7eeb667 and 7436b86 only ``README.md``, ``doc/results.rst``, the
layout pictures under ``doc/images``, ``runs/``, ``tools/README.rst`` and the
text of the top's row in ``signoff/pending`` changed (``git diff --stat
7eeb667 7436b86``). The release run built the same layouts as the record run:
the final DEF and netlists of both levels are equal, byte for byte, to the
record run's.

The RTL and the testbench are 1.0's. ``signoff lock`` compares ``tb/`` with
the locked testbench in each sign-off run (the lock group).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Peak memory (GB)
   * - ``slice_layout``
     - PASS
     - 573
     - 2.0
   * - ``top_layout``
     - PASS
     - 531
     - 1.6
   * - ``iq_slice_signoff_virus``
     - SIGNOFF PASS iq_slice-virus: 29 passed; not applicable: frozen, macros, antenna, levels, faults
     - 3,155
     - 14.8
   * - ``iq_slice_signoff_shift``
     - SIGNOFF PASS iq_slice-shift: 29 passed; not applicable: frozen, macros, antenna, levels, faults
     - 3,347
     - 13.0
   * - ``iq_top_signoff_virus``
     - SIGNOFF PASS iq_top-virus: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 3,967
     - 23.9
   * - ``iq_top_signoff_shift``
     - SIGNOFF PASS iq_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 3,534
     - 23.4

Each sign-off run was a release run (``--release``; ``"release": true`` in
its ``report.json``), and its ``record`` check compared the run's figures with
``runs/signoff.csv`` and passed. Against the record run (:doc:`record_1_1`),
each run passed one more check, ``record``, which a ``--record`` run does not
judge, and every figure of the four reports is the same but the simulator's
own run time. The whole run took 199 minutes (``real 198m34s``), with a peak
of 23.9 GB in the top's virus run; its summary line reads ``16 passed, 1
failed``, and make then exits with an error, since ``targets`` failed (below).

The runs shared the machine: the slice's two runs went beside the top's
layout and a trial run of the top's port buffers (t25, below), and a CI trial
(``.ci/run`` in a clean clone of 6faf58a: 7 passed, 0 failed, 21 minutes) ran
beside the top's virus run. That run took 3,967 s against 3,019 s in the
record run, which also had a CI trial beside it; the difference was not
traced.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Peak memory (GB)
   * - ``targets``
     - FAIL
     - 34
     - 0.3
   * - ``shift_slice``
     - PASS
     - 18
     - 0.4
   * - ``shift_top``
     - PASS
     - 46
     - 2.6
   * - ``chains``
     - PASS
     - 40
     - 2.4
   * - ``xcheck_netlist``
     - PASS
     - 4
     - 0.6
   * - ``shift_modes``
     - PASS
     - 2
     - 0.0
   * - ``shift_modes_netlist``
     - PASS
     - 84
     - 3.6
   * - ``top_views``
     - PASS
     - 64
     - 0.7
   * - ``flat_timing``
     - PASS
     - 100
     - 2.1
   * - ``bad_inputs``
     - PASS
     - 88
     - 0.2
   * - ``bad_flat_timing``
     - PASS
     - 6
     - 0.1

``targets`` failed on exactly the two items that stand in
``signoff/pending``, the 1.1 targets for placed cells; every other item
passed. Its lines, and those of the flat timing, are the record run's, line
for line (``runs/excerpts/release_1_1/targets.txt`` and
``flat_timing.txt``):

.. code-block:: text

   hold_buffer_area_pct_slice 1.84 8.0 PASS
   hold_buffer_area_pct_top 6.93 8.0 PASS
   hold_buffer_area_pct 2.08 8.0 PASS
   placed_cells_slice 55349 53000 FAIL
   placed_cells_top 24306 24000 FAIL
   slvt_share_pct 6.77 25.0 PASS
   channel_um 5.472 10.0 PASS
   flat_setup_slack_func_SS 43.208 0 PASS
   flat_hold_slack_shift_FF 10.143 0 PASS

``shift_modes_netlist`` is the shift-mode check on the final netlists of both
levels, and ``chains`` the chain definitions against a shift simulation of
them; the chains are those of the record run. The verdict lines and each
group's line of the four sign-off runs are in ``runs/excerpts/release_1_1/``.

Figures against 1.0
-------------------

The 1.1 figures are the release run's and equal the record run's
(:doc:`record_1_1`, Figures against 1.0), which compares them with 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (c07, t13)
     - 1.1 (c19, t24)
   * - Placed cells: slice, top's own, whole block
     - 56,735; 38,115; 491,995
     - 55,349; 24,306; 467,098
   * - Virus power: top with its slices, the top's own, slice (mW)
     - 93.69; 19.59; 9.26
     - 90.74; 16.05; 9.34
   * - Shift power: top with its slices, slice (mW)
     - 66.58; 7.06
     - 66.50; 7.29
   * - Setup at SS: slice, top, flat (ps)
     - +12.8; +53.0; +14.8
     - +28.7; +77.5; +43.2
   * - Hold, worst of SS and FF and both modes: slice, top, flat (ps)
     - +11.6; +9.3; +10.6
     - +10.3; +12.0; +10.1
   * - Hold buffers, share of cell area: top's own, whole block
     - 4.56%; 3.06%
     - 6.93%; 2.08%
   * - Static IR drop at the workload's power, worst rail, virus: top, slice
     - 0.983%; 0.325%
     - 0.933%; 0.254%

Each level gave up no setup slack against 1.0: the slice gained 15.9 ps,
the top 24.5 ps and the flat block 28.4 ps. Hold fell by 1.3 ps in the slice
and 0.5 ps in the flat block, and rose by 2.7 ps in the top.

The hand-off on 1.1
-------------------

At the release commit, ``make handoff`` on the release layouts failed its
comparison of the top's timing model with the layout, as it did after the
record run (``runs/excerpts/release_1_1/top_views_written_tables.txt``): the
LEF abstract matches the
GDS (1,295 pins), every arc lies within the tolerance of 2 ps or 0.5% at the
constraints' port conditions (point 0), and at 30 ps of port slew and 20 fF
(point 1) 109 (SS), 108 (TT) and 118 (FF) of the 938 setup arcs are outside
it, the model up to 3.0 ps optimistic. Hold and clock-to-output arcs stay
within. The model was then mended without a new layout (Hand-off at
14e6729, below).

Trace. The report lists its first 40 misses only. Read whole (the
comparison's own functions on the same files), the misses fall on 55 to 63
inputs a corner, 63 in all: 25 AHB write data inputs, 18 of ``disp_class``, 6
of ``disp_valid``, 6 of ``disp_payload``, 3 of ``ld_miss_id``, 2 of
``ld_fill_id`` and one each of ``ld_hit``, ``ahb_haddr`` and ``scan_in``. The
top's final database, read with the SS SPEF of the hand-off, gives each of
them 7.7 to 19.5 fF of wire from its pin to its first cell: a hold buffer
(HB4xp67) at 40, a repair buffer away from the pin at 22 and an inverter at
one. Run again at more points (clock port slew, data port slew, load), the
worst setup miss grows with the data port's slew alone:

.. list-table::
   :header-rows: 1

   * - Point (ps/ps/fF)
     - Setup arcs outside, SS
     - Worst, model less layout (ps)
   * - 0/0/4, 10/10/4
     - 0, 0
     - +1.13, +1.11
   * - 30/0/20
     - 0
     - +1.19
   * - 20/20/20
     - 0
     - -1.89
   * - 0/30/20, 30/30/20, 30/30/4
     - 111, 109, 109
     - -2.93
   * - 40/40/20
     - 126
     - -3.78
   * - 60/60/20
     - 94
     - -4.89

At 40 ps both slews are index values of the model's tables, so the miss is
not the interpolation. For ``ahb_hwdata[14]`` at SS with 0 ps on the clock
port, the model's table less the layout is 0.00, -0.11, -0.47, -1.78, -3.37
and -4.12 ps at data port slews of 0, 5, 10, 20, 40 and 80 ps. In the layout
session the slew at the first cell's input is the port's slew plus 30.5 ps
of the wire's own (30.5, 35.5, 40.5, 50.5, 70.5 and 110.5 ps), and the
port-to-register delay grows with it; the model's table grows by less. With
every other input's slew held at 0 the layout's figure is the same as with
all at 30 ps, so the slews of other inputs play no part. The model writer and
the timer treat the slew along a port's wire differently, and no index
setting of the writer changes that.

Hand-off at 14e6729. Commit e8b92f0 keeps the writer's model and fills each
of its input setup and hold tables with the timer's own figures at the
table's index points: ``flow/iq_top/model_slews.tcl`` times the routed top
at each corner, on the model's basis, at every pair of clock port slew and
data port slew of the tables' indices, and ``scripts/model_tables.py``
writes the figures in place of the writer's. The clock-to-output arcs and
the clock pins' arcs stay as written. ``make handoff HANDOFF_RUN=c19/t24``
ran in a clean clone of e8b92f0 whose ``build/`` held a copy of the release
run's ``flow_slice`` and ``flow_top`` folders, with every checked-out file
dated before them and the files changed since 7436b86 dated after, so that
make rebuilt only what those files feed; it rebuilt no layout, SPEF or SDC,
and the writer's three models and the abstract came out byte-identical to
the release run's. It passed in 1 minute 40 seconds, at points 0/0/4,
30/30/20 and 60/60/10.

A probe at 120/120/40 on that model, by hand with the same scripts on the
same layout, then found one setup arc 2.03 ps optimistic at SS and one hold
arc 2.38 ps pessimistic, beyond the tolerance, halfway along the writer's
step from 80 to 160 ps. Commit 14e6729 adds 120 ps to both indices of every
check table (81 points a corner), ties the timer's figures to the points
they were timed on, and adds the check points 100/140/40 and 200/200/40.
``make handoff HANDOFF_RUN=c19/t24`` in the same clone, pulled to 14e6729,
passed in 1 minute 29 seconds: every arc within the tolerance at every
corner and point, the abstract equal to the GDS, 26 views collected with
their manifest (``runs/excerpts/release_1_1/handoff.txt``, ``top_views.txt``
and ``handoff_manifest.txt``; the manifest names commit 14e6729, where the
views were collected, and run c19/t24, whose layouts they are):

.. list-table::
   :header-rows: 1

   * - Arcs, model less layout (ps)
     - SS, points 0 to 4
     - TT, points 0 to 4
     - FF, points 0 to 4
   * - setup
     - 0.00, -0.51, +0.83, -1.14, -0.39
     - 0.00, -0.54, -0.68, -1.09, -0.48
     - 0.00, -0.48, -0.89, -0.75, -0.12
   * - hold
     - 0.00, +0.45, -0.88, +1.11, +0.34
     - 0.00, +0.47, +0.65, +1.07, +0.52
     - 0.00, +0.44, +0.84, +0.75, +0.83
   * - clock-to-output, late
     - -1.85, -2.02, -2.92, +1.46, +1.87
     - +1.23, -1.79, -1.51, +0.87, +1.19
     - +0.89, -1.51, -1.20, +0.72, +0.94
   * - clock-to-output, early
     - -2.40, -2.64, -3.53, -1.45, +1.16
     - -1.15, -2.39, -2.38, -1.46, -1.16
     - -1.12, -2.19, -2.10, -1.10, -0.87

Against the writer's figures, at the writer's index points, the filling
moved setup by up to +7.2 ps (``disp_class[0]`` at its table's largest data
slew, about 268 ps) and hold by up to -1.0 ps. ``make
handoff-views-bad-inputs`` in the same checkout caught every bad view, the
four cases of the filling among them. The probe at 120/120/40, 280/280/40,
0/200/4 and 200/0/4, run again on the model of 14e6729, found every arc
within the tolerance at every corner.

The slice's model, held to the routed slice in the same way by the new
``make handoff-slice-views-check`` (commit 14e6729, same build), fails: at
30 ps of pin slew 176, 194 and 180 of its 1,566 setup arcs at SS, TT and FF
are outside the tolerance, up to 2.9 ps optimistic, at 60 ps up to 224 and
4.9 ps, and at 100/140 ps up to 228 and 6.6 ps; hold and clock-to-output
arcs are within. Filled from the timer by the same scripts in a probe, it
passed at every corner and point, and the top timed with the filled slice
models kept its worst setup and hold slacks (the worst path into a slice
input lost 0.10 ps). The release keeps the model that the top's sign-off
read; the integration notes, section Slice model against the layout, give
the figures.

Trial t25. ``TOP_PORT_BUFFER_REACH_UM`` (``flow/iq_top/top.mk``, commit
c8242d3, empty in 1.1) gives a buffer at the pin to every input whose pin
lies farther than the given length from any pin that it meets. t25 set it to
10 um and ran the top from t24's hold stage on to GDS in a work folder
(``make`` at the same thread count; with the setting empty the same steps
rebuilt t24's final DEF exactly). 378 ports were buffered against 91 in t24,
and the top had 24,592 placed cells against 24,306. The flow's ECO stage
measured setup +56.9 ps at SS (t24: +77.9; the worst path now runs from
slice 7 into ``u_issue.iss_vec``), hold +12.1 ps at FF (t24: +12.2) and no
slew, load or fanout miss. ``make handoff-views-check`` on t25 passed at
every corner and both points:

.. list-table::
   :header-rows: 1

   * - Arcs
     - SS, points 0 and 1
     - TT, points 0 and 1
     - FF, points 0 and 1
   * - setup
     - +1.17, +1.21
     - +0.93, +0.98
     - +0.62, +0.64
   * - hold
     - +0.01, -0.06
     - +0.01, -0.09
     - -0.01, -0.06
   * - clock-to-output, late
     - -1.84, -1.62
     - +1.21, -1.32
     - +0.86, -1.61
   * - clock-to-output, early
     - -2.45, -2.82
     - -1.16, -1.89
     - -0.99, -2.44

A sign-off run of t25 limited to the slack, electrical and clocks groups
(``signoff run signoff/iq_top.toml -D variant=virus --only
slack,electrical,clocks``, its own ``--out``, 8.5 minutes) passed all three:
setup +42.9 ps at SS (t24: +77.5) and hold +12.0 ps (t24: +12.0), with no
electrical miss. t25 had no whole sign-off run and is not released: taking
it would have meant a new record run and a new release run, at the cost of
286 cells against a top that already misses its 1.1 target of 24,000. The
filled model of 14e6729 mends the hand-off without it.

What was not run
----------------

- No ``signoff run ... --release`` was made apart from the four inside
  ``make signoff``; they are the release runs.
- DRC in every sign-off run reads a drawn sample of windows: 36 of the
  slice's 128 and 282 of the top's 1,407. No full-die DRC was run.
- The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device, and at the top it did not look inside the
  slices.
- Equivalence was compared with ``scan_en`` at 0 (and ``scan_mode`` at 0 at
  the top), and the ``scan_out`` outputs were not compared.
- The power runs take their activity from simulations without cell delays,
  so glitch power is left out.
- ``make handoff`` at the release commit failed (above); the 1.1 hand-off was
  collected at 14e6729 on the release run's layouts. It was also rebuilt from
  nothing: in a clean clone of 4c80c55 with an empty ``build/`` and an empty
  home, ``make slice-views``, ``make top`` and ``make handoff`` took 7.6, 8.1
  and 4.3 minutes, and gave final DEF and netlists of both levels
  byte-identical to the release run's, and GDS equal to them but for the date
  stamps of the library and cell records; pulled to e78d050 (the scripts of
  14e6729), ``make handoff`` collected 26 views whose digests equal those of
  the committed manifest, but for the two GDS (their dates) and the views
  report (its paths). ``doc/integration.rst`` gives the
  release run's figures (clock arrivals and port skew from its reports, pins
  from the top's final DEF), and its port slacks per group come from a
  session of the top's final database with the hand-off's SPEF; the worst of
  that session agrees with the sign-off's within 0.4 ps.
- t25 had only the slack, electrical and clocks groups of sign-off, and no
  flat timing, power or IR run.
- The slice's rise in power against 1.0 (0.07 mW in the virus, 0.24 mW in
  shift) was not traced.
