Release 1.0
===========

Release 1.0 is the design at commit 6b5c66d on the layouts of the closing run
(c07 for the slice, t13 for the top). Those layouts were built by one
``make signoff`` in a clean clone of commit ae7811b (:doc:`closing_signoff`).
Between ae7811b and 6b5c66d no file that a layout is built from changed
(``git diff ae7811b 6b5c66d -- rtl constraints flow tools designs scripts``
shows only ``scripts/ci.sh``). The commits in between changed the
testbenches, the power window of the virus runs (``[power]`` in
``signoff/iq_*_virus.toml``), CI and the documents. The later commits add the
top's abstract and timing model to the hand-off, the CI thread split and the
records, and leave the design and its sign-off inputs as they were.

The release runs are ``signoff run signoff/LEVEL.toml -D variant=WORKLOAD
--release`` for both levels and both workloads, each with its own ``--out``
under ``build/release``, on the closing run's build. A release run compares
its main figures with the committed ``runs/signoff.csv`` and allows nothing
open. ``signoff/pending`` holds no row.

Release verdicts
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Threads
     - Verdict
     - Time (s)
     - Peak memory (GB)
   * - ``iq_slice-virus``
     - 4897925
     - 4
     - SIGNOFF PASS iq_slice-virus: 29 passed; not applicable: frozen, macros, antenna, levels, faults
     - 3,046
     - 13.9
   * - ``iq_slice-shift``
     - 4897925
     - 4
     - SIGNOFF PASS iq_slice-shift: 29 passed; not applicable: frozen, macros, antenna, levels, faults
     - 3,235
     - 13.8
   * - ``iq_top-shift``
     - 6b5c66d
     - 12
     - SIGNOFF PASS iq_top-shift: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 6,471
     - 25.9
   * - ``iq_top-virus``
     - 6b5c66d
     - 8
     - SIGNOFF PASS iq_top-virus: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     - 7,723
     - 25.9

The slice's two runs were made at commit 4897925, before the top's testbench
changed. Every committed input that their reports list (RTL, the slice's
testbench, constraints, ``designs/iq_slice.json`` and the slice abstract
under ``views/``) has the same SHA-256 at 6b5c66d, compared file by file. The
top's runs were made at 6b5c66d.

The runs shared the machine, so their times are not those of a run alone.
The slice's two runs went side by side. The top's shift run went beside a
trial run of the top's virus and then beside the release run of the virus,
which in turn shared the machine with a CI run. Most of each top run's time
went to DRC over 282 windows, eight or twelve at a time. The trial run was made on a
copy of the top testbench from before its last change (mutant 20 was not yet
caught) and gave SIGNOFF PASS iq_top-virus in 5,688 s at 25.5 GB. It is
superseded by the release run and not counted.

The verdict lines and each group's line are in ``runs/excerpts/release/``.

Own checks
----------

The project's own checks were run again at 6b5c66d on the layouts of the
closing run, with the commands of ``scripts/signoff.sh``. All ten passed, and
their figures equal the closing run's.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
     - Peak memory (GB)
   * - ``targets``
     - PASS
     - 38
     - 0.4
   * - ``shift_slice``
     - PASS
     - 23
     - 0.2
   * - ``shift_top``
     - PASS
     - 98
     - 2.7
   * - ``chains``
     - PASS
     - 113
     - 3.4
   * - ``xcheck_netlist``
     - PASS
     - 11
     - 1.1
   * - ``shift_modes``
     - PASS
     - 2
     - 0.0
   * - ``top_views``
     - PASS
     - 34
     - 0.9
   * - ``flat_timing``
     - PASS
     - 249
     - 2.2
   * - ``bad_inputs``
     - PASS
     - 100
     - 0.1
   * - ``bad_flat_timing``
     - PASS
     - 13
     - 0.1

The closing ``make signoff`` at ae7811b passed 16 of 16 steps in 194 minutes
with a peak of 26.2 GB (:doc:`closing_signoff`).

Figures
-------

Every timing, area, DRC and electrical figure equals the closing run's, since
the layouts are the same. The release differs in the virus's power and IR
drop, which are now taken over the stretch in which every slice picks every
cycle, and in the top's mutant score.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - setup at SS, func (ps)
     - +12.8
     - +53.0
   * - hold, both modes (ps)
     - +11.6
     - +9.3
   * - power, virus (mW)
     - 9.27 (11.6 to 4,001.6 ns)
     - 93.8 (275.3 to 335.3 ns)
   * - power, shift (mW)
     - 7.06
     - 66.6
   * - IR drop, virus (%)
     - 0.325
     - 0.983
   * - IR drop, shift (%)
     - 0.173
     - 0.538
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.2%, 98.9%

The top's three surviving mutants sit in load-only state of slices that never
receive loads (slices 0, 2 and 6). The top steers loads only to slices 4 and
5, so that state never changes there and no port can show it. The argument
for each is in *Leuser-IQ checks*, section Top tests that reach every entry.

Not run
-------

- No whole ``make signoff`` was made at the release commit. The layouts are
  those of the closing run at ae7811b, whose layout inputs are unchanged.
- DRC in every sign-off run reads a drawn sample of windows: 36 of the
  slice's 128 and 282 of the top's 1,407. No full-die DRC was run.
- The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells'
  pins and extracted no device, and at the top it did not look inside the
  slices.
- Equivalence rests on random cycles for a few compare points (10 of 13,983 in
  the slice, 8 of 14,670 at the top), not on a proof.
- The gate-level runs are without cell delays. The shift-mode check runs on
  the RTL only.
- The top's timing model and abstract were added to the hand-off after the
  release runs. No run judged them.
