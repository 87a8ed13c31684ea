Record run of 1.1 (runs c19 and t24)
====================================

One ``make signoff`` with ``SIGNOFF_RECORD=1`` was run in a clean clone of
commit 7eeb667, with ``build/`` a link to an empty folder under
``/var/cache`` and an empty home. It rebuilt both levels from the RTL, ran
the ECO stage at the end of each level's layout, ran the sign-off command for
both workloads of each level with ``--record``, and then the project's own
checks. The slice's layout equals run c19 (same placed cells and figures) and
the top's final DEF equals that of run t24 (same SHA-256). The run renewed
``runs/signoff.csv``, which is committed after it.

This is the run that records the figures of the new flow. It is not the
release run: ``--record`` writes the record instead of comparing with it, and
a release run (``SIGNOFF_RELEASE=1 make signoff`` in a clean checkout of the
release commit, which compares every figure with this record) has not been
run.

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
     - 549
     - 1.8
   * - ``top_layout``
     - PASS
     - 520
     - 1.6
   * - ``iq_slice_signoff_shift``
     - SIGNOFF PASS iq_slice-shift: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
     - 2,862
     - 14.3
   * - ``iq_slice_signoff_virus``
     - SIGNOFF PASS iq_slice-virus: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
     - 2,953
     - 12.8
   * - ``iq_top_signoff_virus``
     - SIGNOFF PASS iq_top-virus: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - 3,019
     - 24.8
   * - ``iq_top_signoff_shift``
     - SIGNOFF PASS iq_top-shift: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     - 3,353
     - 22.9

The whole run took 171 minutes; its summary line reads ``16 passed, 1 failed``.

The runs shared the machine: the slice's two runs went beside the top's
layout, and a CI trial (7 passed, 0 failed, 15 minutes) ran beside the top's
virus run.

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
     - 20
     - 0.3
   * - ``shift_slice``
     - PASS
     - 14
     - 0.1
   * - ``shift_top``
     - PASS
     - 45
     - 3.5
   * - ``chains``
     - PASS
     - 42
     - 3.6
   * - ``xcheck_netlist``
     - PASS
     - 6
     - 1.1
   * - ``shift_modes``
     - PASS
     - 3
     - 0.0
   * - ``shift_modes_netlist``
     - PASS
     - 54
     - 3.1
   * - ``top_views``
     - PASS
     - 53
     - 0.7
   * - ``flat_timing``
     - PASS
     - 86
     - 2.0
   * - ``bad_inputs``
     - PASS
     - 69
     - 0.1
   * - ``bad_flat_timing``
     - PASS
     - 6
     - 0.1

``targets`` failed on exactly the two items that stand in
``signoff/pending``, the 1.1 targets for placed cells; every other item
passed (``runs/excerpts/record_1_1/targets.txt``):

.. code-block:: text

   hold_buffer_area_pct_slice 1.84 8.0 PASS
   hold_buffer_area_pct_top 6.93 8.0 PASS
   hold_buffer_area_pct 2.08 8.0 PASS
   placed_cells_slice 55349 53000 FAIL
   placed_cells_top 24306 24000 FAIL
   slvt_share_pct 6.77 25.0 PASS
   channel_um 5.472 10.0 PASS

``shift_modes_netlist`` is the shift-mode check on the final netlists of both
levels, which make signoff runs from this release on. The verdict lines and
each group's line of the four sign-off runs, and the targets and flat timing
lines, are in ``runs/excerpts/record_1_1/``.

Figures against 1.0
-------------------

1.0's figures are those of runs/signoff.csv at 8aaa41c (its release runs on
c07 and t13). Power is taken over the virus stretch in which every slice
picks every cycle (275.3 to 335.3 ns at the top, 11.6 to 4,001.6 ns in the
slice's own run), at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (c07, t13)
     - 1.1 record (c19, t24)
   * - Placed cells, slice
     - 56,735
     - 55,349 (1.1 target 53,000: missed)
   * - Placed cells, top's own
     - 38,115
     - 24,306 (1.1 target 24,000: missed)
   * - Placed cells, whole block
     - 491,995
     - 467,098
   * - Cell area, top's own (um2)
     - 4,301.0
     - 2,837.7
   * - Hold buffers, share of the top's area
     - 4.56%
     - 6.93%
   * - Virus power, top with its slices (mW)
     - 93.69
     - 90.74
   * - Virus power, the top's own share (mW)
     - 19.59
     - 16.05
   * - Virus power, slice (mW)
     - 9.26
     - 9.34
   * - Shift power, top with its slices and slice (mW)
     - 66.58 and 7.06
     - 66.50 and 7.29
   * - Setup at SS: slice, top, flat (ps)
     - +12.8, +53.0, +14.8
     - +28.7, +77.5, +43.2
   * - Hold, worst of SS and FF and both modes: slice, top, flat (ps)
     - +11.6, +9.3, +10.6
     - +10.3, +12.0, +10.1
   * - Static IR drop at the workload's power, worst rail: top, slice
     - 0.983%, 0.325% (virus); 0.538%, 0.173% (shift)
     - 0.933%, 0.254% (virus); 0.555%, 0.176% (shift)

The top's own share of the virus power is the top's figure less eight times
the slice's, since the top's run counts each slice with the power of the
slice's own run. The top's own power fell by 3.5 mW (18%) with its cells.
The slice's rose by 0.07 mW in the virus and 0.24 mW in shift: its placed
cells fell by 1,386, while its SLVT share rose from 4.9% to 6.38%; the slice's
power was not traced further. Every
level gained setup slack, the slice through the split of its output hops
(Slice ports in the *Leuser-IQ specification*) and the top through the
repair buffers it no longer has; the flat block gained 28.4 ps. Hold in
the flat block moved from +10.6 to +10.1 ps, at FF in shift mode.

Hand-off views
--------------

``make handoff`` was run afterwards in the same checkout, on these layouts.
It wrote the views and then failed its comparison of the top's timing model
with the layout (``runs/excerpts/record_1_1/top_views.txt``). The LEF
abstract matched the GDS (1,295 pins). With no port slew and a 4 fF load every
arc of the Liberty model lay within the tolerance of 2 ps or 0.5% at all three
corners. With 30 ps of port slew and a 20 fF load, 109 (SS), 108 (TT) and
118 (FF) of the 938 setup arcs lay outside it, the model up to 3.0 ps
optimistic; hold and clock-to-output arcs stayed within. The report lists
only its first 40 misses; read whole, the misses fall on 63 inputs, each of
which drives 7.7 to 19.5 fF of wire from its pin to its first cell. The cause
was traced after this run: the model writer and the timer treat the slew
along that wire differently, and buffers at those pins mend it (trial t25,
``runs/release_1_1.rst``, section The hand-off on 1.1).

What was not run
----------------

- The release run, made afterwards at 7436b86 (:doc:`release_1_1`).
- ``doc/integration.rst`` was not rewritten for these layouts in this run;
  it was rewritten from the release run. ``make results`` was run on this
  run's reports and labelled "1.1 record"; ``doc/results.rst`` now gives the
  release run's, which are the same figures.
- DRC in each sign-off run reads a sample of windows, as in 1.0, and the kit
  has no LVS deck.
