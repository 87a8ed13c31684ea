Sign-off of t37 with the locked top testbench (record run at 1645b3a)
=====================================================================

The layouts of the repaired top (t37) and of the slice (c19) were signed off
again, with no change to the RTL, the constraints or the layout. Two things
had held the top back at 73c56b9 (:doc:`top_fabric_and_scan_enable`).

- The locked top testbench's run ``shift`` expected a burst's first E0 at the
  first core edge with ``scan_en`` high. The top starts it at the third of
  three core edges with ``scan_mode`` and ``scan_en`` high (interface
  specification, Scan shift), so that run failed on the RTL and on the
  netlists, and with it coverage, the mutants, and the power and IR drop of
  the shift workload, whose activity comes from that run. Six rows of
  ``signoff/pending`` rested on it.
- ``make handoff`` failed its model comparison at every corner, on ten arcs
  a corner: the setup and hold of a falling ``scan_mode`` against the rising
  edge of ``clk_fabric``, at the fabric mux's gate, were on the layout and
  not in the model that the layout tool writes.

Changes
-------

- The locked copy of the top testbench (625bab0) follows Scan shift. It
  checks that ``scan_phase`` does not toggle at the first two edges of a
  burst and that the AHB outputs hold there, and it makes every
  ``scan_mode`` change 100 to 400 ps after a falling edge of ``clk_core``
  with no rising edge of ``clk_fabric`` within 400 ps. The six rows left the
  pending list in the same commit. On the RTL the bench passed 16 of 16 runs,
  coverage passed, and the mutants passed (29 of 30 and 18 of 20 caught).
- The model's check tables are filled from the timer's margins, as before,
  and a check that the timer gives for an input against a clock that the
  model already checks it against, and that the writer left out, is now
  added on the template of those checks (1645b3a). A margin of an input that
  the model does not check against that clock stops the filling. Two new
  bad cases of ``make handoff-views-bad-inputs`` show both, and every case
  came out as expected.

Record run
----------

One ``SIGNOFF_RECORD=1 make signoff`` in a clean clone of 1645b3a, with
``build/`` an empty folder and an empty HOME, 93 minutes, peak 22.7 GB. The
final netlists of both levels are byte-equal to those of the record run at
73c56b9, and the final DEFs equal but for their date stamps. The clone had
no locked copy beside it, so the lock group was not applicable there;
``signoff lock`` passes in the project. Excerpts are in
runs/excerpts/signoff_1645b3a/.

::

    PASS  iq_slice_signoff_shift (1487 s, 12.78 GB)
    SIGNOFF PASS iq_slice-shift: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    PASS  iq_slice_signoff_virus (1627 s, 14.13 GB)
    SIGNOFF PASS iq_slice-virus: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
    PASS  iq_top_signoff_virus (1690 s, 22.65 GB)
    SIGNOFF PASS iq_top-virus: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  iq_top_signoff_shift (1564 s, 22.70 GB)
    SIGNOFF PASS iq_top-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks: 16 of 17 steps passed. ``targets`` failed on the slice's placed
cells alone (55,349 against the 1.1 target of 53,000, in the pending list).

``make handoff HANDOFF_RUN=t37`` on those layouts then gave HANDOFF PASS with
26 views. The filling added two check tables a corner, and the comparison
passed at every corner with 943 setup and 945 hold arcs a point. The added
arcs came within 0.76 ps of the layout at every corner and point (worst at
SS, 60/60 ps: setup 10.58 ps in the model against 9.82 ps on the layout).

.. list-table::
   :header-rows: 1

   * - Figure
     - 73c56b9
     - 1645b3a
   * - ``iq_top`` verdict, virus and shift
     - FAIL, FAIL
     - PASS, PASS
   * - Top bench, gate-level runs
     - 15 of 16, 22 of 24 (shift open)
     - 16 of 16, 24 of 24
   * - Top coverage, mutants
     - error and open, both on the shift run
     - pass; 29 of 30 and 18 of 20 caught
   * - Top shift power at TT
     - not measured
     - 66.18 mW
   * - Top shift IR drop, VDD and VSS
     - not measured
     - 0.555%, 0.439%
   * - Both levels at 1.25 times the shift power, VDD and VSS
     - not measured
     - 0.914%, 0.754%
   * - ``make handoff``
     - FAIL, 10 arcs a corner not in the model
     - PASS, 26 views

Every other figure of the top and the slice is as at 73c56b9. Not run: a
release run with ``--release``. The three mutant survivors are those of
earlier runs, in load-only state of a slice that never receives loads.
