Closing sign-off (runs c07 and t13)
===================================

One ``make signoff SIGNOFF_RECORD=1`` was run in a clean clone of commit
ae7811b, with ``build/`` a link to an empty folder under ``/var/cache``. It
rebuilt both levels from the RTL, ran the ECO stage at the end of each
level's layout, ran the sign-off command for both workloads of each level,
and then the project's own checks. The slice's layout is run c07 and the
top's t13.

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
     - 517
     - 1.5
   * - ``iq_slice_signoff_virus``
     - SIGNOFF PASS iq_slice-virus
     - 3541
     - 12.8
   * - ``iq_slice_signoff_shift``
     - SIGNOFF PASS iq_slice-shift
     - 3392
     - 13.1
   * - ``top_layout``
     - PASS
     - 489
     - 1.7
   * - ``iq_top_signoff_virus``
     - SIGNOFF PASS iq_top-virus
     - 3404
     - 26.2
   * - ``iq_top_signoff_shift``
     - SIGNOFF PASS iq_top-shift
     - 3616
     - 23.6
   * - ``targets``
     - PASS
     - 34
     - 0.3
   * - ``shift_slice``
     - PASS
     - 16
     - 0.4
   * - ``shift_top``
     - PASS
     - 71
     - 3.4
   * - ``chains``
     - PASS
     - 73
     - 3.5
   * - ``xcheck_netlist``
     - PASS
     - 8
     - 1.1
   * - ``shift_modes``
     - PASS
     - 2
     - 0.0
   * - ``top_views``
     - PASS
     - 71
     - 0.9
   * - ``flat_timing``
     - PASS
     - 180
     - 2.1
   * - ``bad_inputs``
     - PASS
     - 74
     - 0.1
   * - ``bad_flat_timing``
     - PASS
     - 6
     - 0.1
   * - whole ``make signoff``
     - 16 passed, 0 failed
     - 11,618
     - 26.2 (the top's virus run)

The excerpts of the four sign-off runs are in ``runs/excerpts``. Their main
figures were written to ``runs/signoff.csv`` by that run (``--record``), so
its record check reads N/A, as the command does when it records.

What changed from runs c06 and t11
----------------------------------

- The slice's ECO stage repaired two lane inputs whose FF hold was under its
  10 ps margin (nine hold buffers, five cells sized), exactly as on the copy
  of c06 in :doc:`eco_stage`. Sign-off hold at FF went from +7.3 ps to
  +11.6 ps, setup stayed at +12.8 ps.
- The top's hold is repaired on global routes with the library's hold
  buffers (:doc:`top_hold_cells`). On the slice views of c07 the repair
  inserted 2,823 hold cells (1,603 HB1, 362 HB2, 751 HB3, 100 HB4 and 7
  BUFx2), 196.3 um² or 4.56% of the top's own cell area. The top's ECO stage
  found nothing to repair (setup 37.0 ps at SS against its 30 ps margin, hold
  10.6 ps at FF against 10 ps).
- The top's placed cells fell from 43,242 to 38,115, and its cell area from
  4,678.7 to 4,301.0 um².

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (c07)
     - Top (t13)
   * - cells after synthesis
     - 45,344
     - 11,024
   * - cells placed
     - 56,735
     - 38,115
   * - cell area (um²)
     - 7,302.3
     - 4,301.0
   * - setup at SS, func (ps)
     - +12.8
     - +53.0
   * - setup at SS, shift (ps)
     - +3762.8
     - +101.3
   * - hold at FF, both modes (ps)
     - +11.6
     - +9.3
   * - clock skew, port skew (ps)
     - 25.9, 10.3
     - 556.0, 30.5
   * - power, virus and shift (mW)
     - 9.26, 7.06
     - 93.7, 66.6 (slices included)
   * - IR drop, virus and shift (%)
     - 0.323, 0.173
     - 0.914, 0.538
   * - DRC violations
     - 0
     - 0
   * - hold buffers, share of cell area
     - 2.95%
     - 4.56% (3.06% of the whole design)
   * - SLVT share
     - 4.9%
     - 10.56% (5.34% of the whole design)

Worst paths
-----------

doc/results.rst lists, for each level and mode, the five worst setup paths at
SS and hold paths at FF, generated from the sign-off reports of this run.

- Slice, setup at SS. The worst paths run from the remote broadcast inputs
  (``bc_in_vec``, ``bc_in_lat``) into the registered remote wake and from the
  verdict inputs (``ver_miss``) into the source countdowns, 6 to 12 stages at
  +12.8 to +17.4 ps. They start at ports whose input delay is the top's share
  of the hop (600 ps for ``ver_``), so margin is bought at the top side: the
  top's worst hop into slice 7 has +53.0 ps, and 20 ps moved from the top's
  share to the slice's would leave both with margin.
- Slice and top, hold at FF. The five worst are scan paths from a flop's QN to
  its neighbour's SI with no cell between them (+9.3 to +13.7 ps at the top's
  relay, issue and dispatch banks; +11.6 to +12.3 ps in the slice's entries).
  They meet the 8 ps uncertainty with the hold repair's 10 ps margin. A larger
  margin buys slack at the cost of hold buffers (the ECO stage's demonstration
  with 30 ps added 3,160 buffers to a slice).
- Top, setup at SS. The hops to slice 7, the farthest from the verdict and
  dispatch registers: ``u_load.ver_hit`` to ``u_slice7/ver_hit`` (12 stages of
  buffers, +53.0 ps), the dispatch source bits (22 stages, +58.3 ps), and the
  free-count logic into ``u_dispatch.room`` (24 stages, +61.1 ps). These are
  wire-bound repeater chains. Placing the verdict registers further south
  would buy margin on the hop to slices 3 and 7.
- Top, shift at SS. The slices' occupancy outputs into the AHB read data
  register at +101.3 ps, which in shift mode is timed on ``shift_ph0``.

After the closing run
---------------------

The benches were changed after commit ae7811b (29edeba): a failing run exits
non-zero, two slice runs no longer depend on the allocation order, and the
virus runs fill every slice before the picks and print the stretch in which
every slice picks every cycle, which is now the power window. These were run
on their own, not in a whole run:

- ``--only lock,design,bench,coverage,mutants`` at both levels passed. The
  slice keeps 100% of lines and branches and 30 of 30 and 20 of 20 mutants.
  The top keeps 99.2% and 98.9%, but its mutant score fell from 29 of 30 and
  18 of 20 to 26 of 30 and 16 of 20, above the bars of 85% and 70%. The new
  survivors (20, 26, 29 and 101: a verdict bit into a remote vector, the
  completion term of a local wake, a lane's producer valid bit and a remote
  wake) were caught by the earlier virus traffic, whose cancellation waves the
  new run no longer makes. They need a better test, which is not written yet.
- ``--only power,ir`` for the virus on the final layouts of this run, with the
  window of the new benches: the top's stretch is 48 cycles (275.3 to
  335.3 ns, 8.0 picks per cycle, three misses), the slice's 3,192 cycles.

.. list-table::
   :header-rows: 1

   * - Level
     - Window (ns)
     - Power (mW)
     - IR drop, worst rail (%)
     - Whole run, closing sign-off (%)
   * - slice
     - 11.6 to 4,001.6
     - 9.27
     - 0.325
     - 0.323
   * - top
     - 275.3 to 335.3
     - 93.8
     - 0.983
     - 0.914

The two levels add to 1.31% in the window, 1.64% at 1.25 times its power,
against 3%. The record was renewed for the bench figures (``--only
lock,design,bench --record``).

Not run
-------

- The ``--release`` runs were not made with this run. They followed on the
  same layouts (:doc:`release_1_0`).
- No whole run has been made with the changed benches.
