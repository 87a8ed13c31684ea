ECO stage on the routed layouts (runs c06 and t11)
===================================================

The last layout stage of each level is now an ECO on ``6_final.odb``
(``make slice-eco`` and ``make top-eco``, in ``flow/eco.mk``), which the
final stage of each level runs after the flow's final report. It extracts the
routed wires with the platform's rules and measures each corner and mode in a
session of its own: setup at SS, hold at SS and FF, and the slew, capacitance
and fanout limits, in func and shift. Whatever misses a margin is repaired in
place, sizing first and buffers after, and only the touched nets are routed
again. When nothing misses, the stage writes its report and leaves the
database as it is. A repaired database is written as ``6_eco`` and then
takes the place of ``6_final`` (the earlier one kept as ``6_pre_eco``), so
the GDS, the views, the sign-off and the project's checks read ``6_final``
either way. The margins are those of each level's ``config.mk``
(setup 0 ps and hold 10 ps at the slice, setup 30 ps and hold 10 ps at the
top).

The stage was run on copies of the routed databases of runs c06 and t11,
outside ``build/``, with four threads. The layout tool's option that keeps
hold repair to the ends that miss was given through ``ECO_HOLD_ARGS`` on the
make command line, and now stands in ``tools/tools.mk``. Without it, the repair also padded ends that met the
margin: on c06 it added 466 buffers for the two ends under 10 ps.

Runs c06 and t11
----------------

Both layouts needed very little. At the slice two port paths missed the
10 ps hold margin at FF, from ``dsp_payload`` into the lane registers:

.. code-block:: text

   Startpoint: dsp_payload[184] (input port clocked by clk)
   Endpoint: lane_payload[184]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                                5.5   slack (MET)

At the top two ends missed the 30 ps setup margin at SS, the free-count path
into ``u_dispatch.room[0][1]`` (22.5 ps) and a path into ``u_slice7``. Slack
is in ps, and "under" counts the ends below the margin.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Check
     - Before
     - Under
     - After
     - Under
   * - slice (c06)
     - func
     - setup SS
     - 7.4
     - 0
     - 9.0
     - 0
   * - slice (c06)
     - func
     - hold SS / FF
     - 31.4 / 5.5
     - 0 / 2
     - 39.9 / 12.3
     - 0 / 0
   * - slice (c06)
     - shift
     - setup SS
     - 3,757.4
     - 0
     - 3,759.0
     - 0
   * - slice (c06)
     - shift
     - hold SS / FF
     - 31.4 / 5.5
     - 0 / 2
     - 39.9 / 12.3
     - 0 / 0
   * - top (t11)
     - func
     - setup SS
     - 22.5
     - 2
     - 38.7
     - 0
   * - top (t11)
     - func
     - hold SS / FF
     - 40.7 / 11.8
     - 0 / 0
     - 40.7 / 11.8
     - 0 / 0
   * - top (t11)
     - shift
     - setup SS
     - 150.5
     - 0
     - 150.6
     - 0
   * - top (t11)
     - shift
     - hold SS / FF
     - 38.5 / 11.8
     - 0 / 0
     - 38.5 / 11.8
     - 0 / 0

No slew, capacitance or fanout limit was broken before or after, at either
corner. The cells changed:

- Slice, one repair with ``scan_en`` free, which covers the hold of both
  modes. The first round added ``hold15178`` to ``hold15183`` (BUFx2, RVT)
  and sized ``input545``, ``input564``, ``input582``, ``hold12728`` and
  ``hold12815`` from BUFx2 to BUFx4. The second round, after the new nets
  were routed and extracted, added ``hold15184`` to ``hold15186``. The router
  ended both rounds with 0 violations, on 24 and 8 nets.
- Top, repaired in func mode. Eleven cells were sized, nine of them to a
  lower threshold voltage (for example ``load_slew26190`` BUFx5 LVT to
  BUFx4f SLVT) and two up. Shift mode then needed nothing. The router ended
  with 0 violations on 24 nets.

The written databases passed the stage's own check (rule check of the whole
layout, and no signal net without wires): 0 violations and 0 unrouted nets at
both levels.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
     - Peak memory of one process
   * - ``slice-eco`` on c06
     - 106 s (repair session 37 s)
     - 1.55 GB
   * - ``top-eco`` on t11
     - 104 s (func repair 29 s, shift 12 s)
     - 1.60 GB
   * - GDS of the repaired slice, streamed out in a flow variant of its own
     - 25 s
     - 0.74 GB
   * - GDS of the repaired top, likewise
     - 54 s
     - 0.90 GB
   * - ``slice-eco`` on the repaired slice (nothing to repair)
     - 38 s
     - 0.73 GB

Run again on the repaired slice as its ``6_final.odb``, the stage found every
figure within its margins, wrote ``6_eco.stamp`` with ``6_final`` and no other
output.

Against sign-off
----------------

The stage's figures come from the flow's libraries and extraction, and they
are more pessimistic than sign-off's. On the unchanged layouts sign-off read
setup +12.8 ps at the slice and +30.7 ps at the top, where the stage read
7.4 and 22.5 ps, and hold at FF +7.3 and +11.8 ps, where the stage read 5.5
and 11.8 ps. The top's sizing repair therefore answers a miss of the margin
that sign-off would not have seen. The sign-off command's slack and
electrical groups passed on both repaired layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ps)
     - Hold (ps)
     - Run
   * - slice, c06
     - +12.8
     - +7.3
     - whole sign-off of run c06
   * - slice, c06 after the ECO
     - +12.8
     - +11.6
     - ``--only slack,electrical``, 630 s, 1.9 GB
   * - top, t11
     - +30.7
     - +11.8
     - whole sign-off of run t11
   * - top, t11 after the ECO
     - +49.7
     - +11.8
     - ``--only slack,electrical``, 341 s, 1.3 GB

The top was judged with the slice views of c06, as the ECO was.

The port budgets count from a register that the constraints choose for the
corners loaded. With both corners in one session the slice's setup at SS read
9.1 ps against 7.4 ps in a session of the slow corner alone, and after a
repair the FF hold of the lane ports read 30.1 ps against 29.3 ps. The
measurements are therefore made one corner a session, and the repair, which
needs both corners so that hold buffers do not break setup at SS, aims 2 ps
past each margin.

A failing case
--------------

To show a real repair, the hold margin was raised to 30 ps
(``ECO_HOLD_MARGIN=30``) on another copy of c06. At FF 2,552 ends were under
the margin in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Before
     - Under
     - After
     - Under
   * - func
     - setup SS
     - 7.4
     - 0
     - 6.0
     - 0
   * - func
     - hold SS / FF
     - 31.4 / 5.5
     - 0 / 2,552
     - 64.2 / 31.6
     - 0 / 0
   * - shift
     - hold SS / FF
     - 31.4 / 5.5
     - 0 / 2,552
     - 64.2 / 31.6
     - 0 / 0

The first round added 3,157 hold buffers (2,573 BUFx2 and 584 BUFx4, RVT),
sized 63 cells up and moved 451 cells aside to make room, among them 48
scan flops. 7,298 nets were routed again, and the router went from 1,498
violations after its first pass to 0 in 17 s. The second round added three
buffers and sized two more, on 12 nets, again with 0 violations. The written
database passed the check with 0 violations and 0 unrouted nets. The whole
stage took 117 s with a peak of 1.87 GB. The 2 ps aim cost about 570 of the
buffers: a first version that aimed at the margin itself added 2,587, and
left four ends at 29.3 to 29.8 ps.

Checks seen to fail
-------------------

- The same copy routed with one router iteration
  (``DETAILED_ROUTE_END_ITERATION=1``) ended the repair session with
  "the ECO's detailed routing left 477 violations", and the stage wrote
  nothing, the stamp included.
- A copy of the repaired database with one hold buffer moved by 270 nm and
  the wires of its output net removed failed the check: 12 rule violations
  and one net without wires (``net14040``).

Not checked
-----------

- These runs were made with an earlier version of ``flow/eco.mk`` that kept
  a repaired layout as ``6_eco`` beside ``6_final`` and streamed its GDS in a
  flow variant of its own. The stage now copies a repaired layout over
  ``6_final``, and the level's own GDS target streams it out. That version
  first ran in the rebuild of both levels recorded in the run table.
- The top was repaired against the slice views of c06, not against views
  written from the repaired slice.
- A shift-mode repair at the top was not needed in any of these runs.
