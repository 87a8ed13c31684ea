Register crossing, fabric clock mux and scan timing (runs t26, t27)
==================================================================

Three faults of the signed-off top were mended together and taken through one
new top layout. The slice is unchanged (c19, rebuilt from the same inputs).

- A core reset of one or two core cycles cut a LATENCY write that the fabric
  side answered with ERROR, and the write was still performed. The core side
  of the register crossing cleared its handshake on the reset, then armed on
  a stale low of its request synchronizer and took the request that the
  fabric side had raised before it saw the reset. The fabric side answered
  ERROR when the reset reached it, three to five fabric cycles later.
- A ``scan_mode`` pulse with ``clk_fabric`` high gave every fabric register an
  extra rising edge, and an ERROR response lost its first cycle. The fabric
  clock mux was a plain AND-OR cell, and only ``clk_core`` is low at a mode
  change.
- ``scan_en`` and ``scan_mode`` were held by case analysis in both modes, so
  no path from either was timed.

The locked top testbench holds a case for each of the first two: the run
``reset_core`` ends with 24 short core resets across LATENCY writes, and the
run ``shift`` starts with eight ``scan_mode`` changes with ``clk_fabric`` high
in the first cycle of an ERROR response. Both failed on the 1.1 RTL in the
simulator (``short core reset 0: LATENCY 13141111 after a write of 13141111
answered ERROR``, ``ERROR at 001 without its first cycle``).

Repairs
-------

- Crossing (9c02e20). The core reset status goes to the fabric side and back
  through a second synchronizer. The status is held until its echo is seen,
  and the core side's handshake stays cleared until the echo has fallen. By
  then the fabric side has answered every cut access and dropped its
  request, so the two sides agree for every reset width.
- Fabric mux (c460c72). The functional gate is an AND with a release register
  that ``scan_mode`` clears asynchronously and a falling edge of
  ``clk_fabric`` sets again, ahead of the AND-OR cell that adds phase 0.
- Timing (705f24f, acfe833, a7eef61). In shift mode ``scan_en`` is free at the
  port and timed into the phase register; the scan-enable pins stay held at
  1. In functional mode ``scan_mode`` is free and checked at each core mux,
  now an AND on ``clk_core`` ahead of the AND-OR cell, as a clock gating
  check against the low phase of ``clk_core``.

In the simulator, both new cases and every other run of the top bench pass on
the repaired RTL. A sweep outside the project, the bench's ``reset_core``
run with 240 short core resets (1.26 to 4.9 ns wide, starting across the
whole access or just before the address phase), passed on the repaired RTL and
failed 20 of them on 1.1's. Sign-off's function groups (lock, design, bench,
coverage, mutants) passed on the repaired RTL; three mutants survive, in the
same load-only state of slices 0, 2 and 6 as on 1.1.

t26: the first layout
---------------------

On global routes, functional setup read -542.8 ps and a ``path delay`` end
-449.9 ps, hold +5.9 ps, and shift setup -401.5 ps:

.. code-block:: text

   u_test.g_slice_clock[4].u_clock_mux.u_gate/B (AND2x2_ASAP7_75t_R) 1321.81 1843.09 -521.29 (VIOLATED)
   u_test.u_clock_mux_fabric.u_mux/A2 (AO21x2_ASAP7_75t_R) 1250.00 1699.88 -449.88 (VIOLATED)
   u_test.shift_phase[1]$_DFF_P_/D (DFFHQNx2_ASAP7_75t_R) 1309.30 1852.09 -542.79 (VIOLATED)
   u_test.shift_phase[0]$_DFF_P_/D (DFFHQNx2_ASAP7_75t_R) 1309.66 1711.20 -401.54 (VIOLATED)   (shift)

Three causes:

- ``scan_mode``'s budget counted from the mean clock arrival at the registers,
  which lies about 600 ps after the clock pin at SS, while the muxes and the
  phase registers that take it sit at the root of the trees, about 120 ps
  after the pin. The budget lost the difference.
- The timer also inferred clock gating checks at the AND-OR cell of every mux,
  with its phase and select inputs gating the functional clock. The hold
  repair met them with four to five HB4 cells (470 ps) on the select net,
  which then missed the real check at the AND by 521 ps.
- The branch buffer meant for the phase register's ``scan_en`` took the whole
  scan-enable tree, because the placement's repair had already put a buffer at
  the port, so the phase register still sat at the end of the tree.

t27: the layout signed off
--------------------------

``scan_mode`` now counts from ``clk_core`` at the pin, the AND-OR cells'
inferred checks are disabled with their reason (the phase rests at 0 in
functional mode, and the select changes only while it does), and the branch
looks for the phase register's gates behind buffers. On global routes
functional setup read +87.3 ps and hold +10.9 ps, shift setup +127.8 ps with
``scan_en`` into the phase register at +384.8 ps. After the ECO stage:

.. code-block:: text

   func   slow  setup  124.4   hold 41.7
   func   fast                 hold 12.5
   shift  slow  setup  175.9   hold 24.4
   shift  fast                 hold 12.3

A trial sign-off run of the crossings, structure, sdc, constrained,
exceptions, slack, clocks and electrical groups on t27 passed all but two:

- crossings: ``scan_mode`` and phase 0 reach the fabric mux's AND-OR cell
  from the core domain. Both are static in functional mode and change only at
  a mode change or in shift, while the release register holds the fabric
  gate closed. They are listed as static with that reason.
- clocks: the phase registers became port registers in functional mode and
  sit 0.48 ns ahead of the port registers' mean at SS (``port_skew``, at most
  0.0625 ns). They are listed under ``[[timing.offset]]``.

Both passed in a second trial, and slack passed in all 45 items (setup
+129.3 ps, hold +12.5 ps). A third trial found that the lock check refuses a
budget counted from the pin outside the locked files (``timing.port.against``);
the entry for ``scan_mode`` now gives the bounds as the sign-off reads them
against the mean clock arrival, -491.5 to -191.5 ps at SS.

The project's lockup check first failed on t27 with 80 faults: its phase
trace took the release register's output as unknown, so the fabric registers
had no known clock in shift mode. The trace now reads Liberty's asynchronous
clear and preset (0cef6a9), and passes with 24 crossings and no fault.

Scan enable at the pins
-----------------------

The scan-enable pins of the registers, clock gates and slices stay held at 1
in shift mode, so the sign-off does not time ``scan_en`` to them. A
layout-tool session on t27 at SS timed it there with the pins freed, launched
at a core edge with no external delay. Against the next core edge, as the
timer relates them, the worst pins are the ``scan_en`` pins of slices 0 and
4 (phase 0, -759 ps) and of slices 1 and 5 (phase 1, -758 ps). A pin on phase
k is first clocked k core cycles after E0, so ``scan_en`` must rise 2.0 ns
(1.25 + 0.76) before E0 for phase 0 and 0.76 ns before it for phase 1, and
phases 2 and 3 need no lead. The interface specification now asks for
2.0 ns. Hold after the last E3 at the phase 3 pins read +168 ps with no hold
time at the port.

Not traced
----------

- t27 has 24,920 placed cells of its own against t24's 24,306, and 2,227 hold
  cells against 1,925. About half of them stand in front of the dispatch
  registers in both layouts; the rest moved between the AHB, register, relay
  and issue banks. The hold share is 7.95% of the top's cell area (limit
  8%).
- The shift-term select of each mux (the AND-OR cell's select input) is not
  checked by the timer. On t27 at SS ``scan_mode`` reaches every one by
  1,174 ps after the rising edge before its falling edge, about 140 ps before
  the next rising edge reaches the mux less the uncertainty.

Whole sign-off of t27 (d7aea66)
-------------------------------

One ``SIGNOFF_RECORD=1 make signoff`` in a clean clone of d7aea66, whose
layout inputs are those of a7eef61, with ``build/`` an empty folder, on a new
machine of the same size (15 cores, 47 GB). It rebuilt c19 (55,347 cells in
the layout's report, as before) and t27 (the same ECO figures as above) and
took about 80 minutes (step times in runs/excerpts/signoff_d7aea66/).

- ``iq_slice`` virus and shift: SIGNOFF PASS, 28 passed each.
- ``iq_top`` virus and shift: SIGNOFF FAIL, 28 passed, ``sdc`` failed on one
  item in both: ``input_delay/func: scan_mode: [-0.4915, -0.1915] ns against
  the mean clock arrival at SS (max above 0)``. The sign-off reads an input
  delay against the rising edge at the mean clock arrival, so the window that
  the constraints gave from the falling edge came out negative. Every other
  group passed: slack 45 of 45 (setup +129.3 ps, hold +12.5 ps), virus power
  90.9 mW, IR drop 0.966% (virus) and 0.555% (shift).
- Own checks: 13 of 17 steps passed. ``targets`` failed only on the two
  placed-cell targets that stand in ``signoff/pending`` (55,349 and 24,920);
  SLVT 6.68% of the whole design (top 12.02%), hold cells 2.13% (top 7.95%),
  lockup crossings, chains and channels pass. Flat timing passed (setup
  +43.2 ps at SS, hold +12.3 ps func and +9.6 ps shift at FF).
  ``bad_inputs`` failed: the bad input ``shift_modes_free_running`` no longer
  compiled against the new test module (it failed on a missing port, not on
  the fault); rebuilt in b9123ba, it fails again with ``SHIFT MODES FAIL
  slice 0: rose at 26.2900 ns without a core edge``, the expected message
  (run by hand with ``make check-shift-modes``, not in a whole run).

Repair (3a41ae8): the constraints give ``scan_mode``'s window from the rising
edge at the pin, 725 to 1,025 ps, which is the same 100 to 400 ps after the
falling edge, and the sign-off entry bounds it at every corner. A run of the
``sdc``, ``slack``, ``exceptions`` and ``constrained`` groups of ``iq_top``
virus on the t27 layout of that clean clone passed all four (sdc 21 of 21),
with setup +129.3 ps and hold +12.5 ps, equal to the whole run's.

Not run: a whole ``make signoff`` at 3a41ae8 or later. The constraints
changed, so the top's layout is rebuilt from them, and its DEF was not
compared with t27's. The record written by the run above was not kept,
because the top failed: runs/signoff.csv is still 1.1's.

Record sign-off of t28 (10d7be2, 8f7dfb1)
-----------------------------------------

One ``SIGNOFF_RECORD=1 make signoff`` in a clean clone of 10d7be2, with
``build/`` an empty folder, on a new machine of the same size. The slice came
out as c19 (its picture and figures unchanged). The top came out as a new
layout, t28: the constraints of 3a41ae8 give ``scan_mode``'s window from the
rising edge, and the flow's repairs ended differently (24,742 cells against
t27's 24,920, a different routed picture).

- ``iq_slice`` virus and shift: SIGNOFF PASS, 28 passed each.
- ``iq_top`` virus and shift: SIGNOFF FAIL on ``sdc`` alone, with
  ``input_delay/func: scan_mode: [0.1198, 0.4198] ns against the mean clock
  arrival at SS (min at most 0.4, max at least 0.43)``. The bound of 430 ps
  in the sign-off entry had been set from t27, whose mean arrival of
  ``clk_core`` at SS was 591.5 ps; t28's is 605.2 ps, so the window ends at
  419.8 ps. The other 28 groups passed (setup +77.1 ps, hold +11.6 ps, virus
  power 91.0 mW, IR drop 1.034% virus and 0.555% shift).
- Own checks: ``targets`` failed on the two placed-cell rows alone (55,349
  and 24,742), and every other step passed, ``bad_inputs`` with the rebuilt
  free-running case among them.

Three runs of the ``sdc`` group alone on t28, each with a trial entry, read
the window at the other corners: 294.5 to 594.5 ps at TT and 395.2 to
695.2 ps at FF (mean arrivals 430.5 and 329.8 ps). The part that all three
corners share is 395.2 to 419.8 ps. Commit 8f7dfb1 sets the entry to 400 to
410 ps, which passed in the third of those runs and also holds on t27 (397.4
to 433.5 ps). The bounds follow the tree, and a tree whose arrivals move by
more than about 10 ps needs new ones.

Then one more ``SIGNOFF_RECORD=1 make signoff`` in a clean clone of 8f7dfb1.
It rebuilt the final DEF of both levels byte for byte equal to those of the
run at 10d7be2.

Scan enable at the pins of t28
------------------------------

The probe of ``scan_en`` at the held pins was repeated on t28 in
layout-tool sessions, one corner a session, with the shift constraints and
the case analysis on the scan-enable pins of the registers, gates and slices
removed.

- Launched at a core edge at the pin with no external delay, ``scan_en``
  reaches the pins of slices 0 and 4 (phase 0) with -791.9 ps against the
  next core edge at SS, so it must rise 2.05 ns (1.25 + 0.79) before E0. The
  interface specification asked for 2.0 ns, read on t27 (-759 ps there); it
  now asks for 2.1 ns.
- With the port's own budget (falling as early as the phase registers' clock
  allows after an edge), the hold check at the pins of slices 3 and 7
  against their phase 3 edge at E3 read -42.2 ps (slice 7) and -32.6 ps
  (slice 3) at FF, and +16.6 ps at SS. The path: ``scan_en`` reaches
  ``u_slice3/scan_en`` 364 ps after E3 at FF, while phase 3 reaches the
  slice's clock pin 282 ps after E3 and the slice's model asks 106.9 ps of
  hold there. A burst that ends with ``scan_en`` falling right after its
  last E3 could so lose the last shift of slices 3 and 7. The earlier probe
  on t27 read +168 ps at SS, and was not run at FF; why the two layouts
  differ at SS was not traced. The
  interface specification now asks ``scan_en`` to stay 1 until 200 ps after
  the last E3 at the pin, which leaves about +108 ps at FF. Phases 0 to 2
  take no edge at E3, and ``scan_en`` never changes at E0 to E2 within a
  burst.

Neither figure is checked by the sign-off, which holds those pins at 1 in
shift mode.

The run at 8f7dfb1 took 86 minutes, beside short layout-tool sessions, and
gave (excerpts in runs/excerpts/signoff_8f7dfb1/):

- ``iq_slice`` virus and shift: SIGNOFF PASS, 28 passed each.
- ``iq_top`` virus and shift: SIGNOFF PASS, 29 passed each (``sdc`` 21 of
  21), setup +77.1 ps at SS, hold +11.6 ps at FF, virus power 91.0 mW (the
  top's own 16.4 mW), IR drop 1.034% virus and 0.555% shift; mutants 29 of 30
  and 18 of 20, as before.
- Own checks: 12 of 13 steps passed. ``targets`` failed on the two
  placed-cell rows alone (55,349 and 24,742), which stand in
  ``signoff/pending``; SLVT 6.95% (top 17.01%), hold cells 2.08% (top
  6.98%). Flat timing: setup +43.2 ps at SS, hold +12.3 ps (func) and
  +12.1 ps (shift) at FF.

It wrote runs/signoff.csv. Every figure of the run at 10d7be2 equals this
run's, apart from the verdicts of the top. ``make results`` and
``make handoff`` ran afterwards in the same clone on its layouts
(HANDOFF PASS, 26 views; the manifest names the commit 8f7dfb1-dirty,
because the clone's record and results files had just been rewritten by the
run).

.. list-table::
   :header-rows: 1

   * - Figure
     - t27 (d7aea66)
     - t28 (8f7dfb1)
   * - Top sign-off
     - FAIL on ``sdc``
     - PASS
   * - Placed cells of the top
     - 24,920
     - 24,742
   * - Top setup at SS, hold at FF
     - +129.3, +12.5 ps
     - +77.1, +11.6 ps
   * - Hold cells, share of the top's area
     - 7.95%
     - 6.98%
   * - SLVT share of the top
     - 12.02%
     - 17.01%
   * - Virus power, IR drop (virus, shift)
     - 90.9 mW; 0.966%, 0.555%
     - 91.0 mW; 1.034%, 0.555%

Release run at b11985f
~~~~~~~~~~~~~~~~~~~~~~

One ``SIGNOFF_RELEASE=1 make signoff`` in a clean clone of b11985f, whose
layout inputs are those of 8f7dfb1, took 88 minutes and rebuilt the final DEF
of both levels byte for byte equal to the record run's. Each level gave
SIGNOFF PASS with the release bars in both workloads: the slice 29 passed
and the top 30 passed in each, the ``record`` group comparing every figure
with runs/signoff.csv (24 of 24 items for the top). The own checks came out
as in the record run: ``targets`` failed on the two placed-cell rows alone,
and every other step passed (runs/excerpts/release_b11985f/).

Clock mux selects of t28
------------------------

A layout-tool session at SS with the functional constraints read the
arrival of ``scan_mode`` at the shift-term select (``u_mux/A2``) of all ten
clock muxes: at most 1,297.5 ps after the rising edge of ``clk_core`` at the
pin, with ``scan_mode`` changing 1,025 ps after it at the latest. The phase
outputs reach the muxes' other shift input (``u_mux/A1``) no earlier than
228.5 ps after a core edge, so the select leads the earliest phase edge of
the next core cycle (1,478.5 ps) by 181 ps. Against the next core edge at the
functional gate (105.6 ps, less 40 ps of uncertainty: 1,315.6 ps) it leads
by 18 ps, against about 140 ps on t27 by the same reading. The select of the
AND gate (``u_gate/B``) arrives by 1,229.4 ps and is checked by the sign-off
(``gating_setup`` +83.4 ps at SS). The shift-term select is not checked by
the timer, and these figures were not read at the other corners.
