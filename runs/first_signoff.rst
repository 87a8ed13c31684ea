First whole sign-off (runs c05 and t04)
=======================================

Both levels were rebuilt at commit e7af641, with the slice's outputs carrying
a 10 fF load and a 120 ps transition limit, and the sign-off command ran whole
on each level for both workloads (``make signoff`` does the same from a clean
checkout). The slice ran first, because the top reads each slice run's report
for its level check and its power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, virus
     - Slice, shift
     - Top, virus
     - Top, shift
   * - Verdict
     - PASS
     - PASS
     - PASS on the rerun (the first run failed equiv and rtl)
     - PASS
   * - Setup, SS (ps)
     - +30.5
     - +30.5
     - +62.6
     - +62.6
   * - Hold, FF (ps)
     - +7.1
     - +7.1
     - +11.5
     - +11.5
   * - Power (mW)
     - 9.21
     - 7.06
     - 93.6, of which 73.7 in the slices
     - 66.5, of which 56.5 in the slices
   * - Static drop (limit)
     - 0.409% (0.6%)
     - 0.221% (0.6%)
     - 1.034% (1.8%)
     - 0.533% (1.8%)
   * - Placed cells
     - 56,596
     - 56,596
     - 40,610 in the top
     - 40,610 in the top

The top's shift run and a second virus run, both on the corrected
configuration below, passed every check (29 each); the verdict lines of the
four passing runs are kept in ``runs/excerpts``. The top's first virus run
passed 27 checks, DRC, LVS, the level check and the
mutants among them. Equivalence and the RTL check failed on one item each:

::

    fail macros: 8 of 6224 macro inputs differ from the synthesised netlist:
        u_slice0/scan_in[0], u_slice0/scan_in[1], ...

In the layout the top's chain segments sit between ``scan_in`` and the first
slice, so ``u_slice0``'s scan inputs come from the segments' last flops, where
the RTL wires them to the ports. With ``scan_en`` low the slice ignores them.
The configuration now holds them at 0 during both comparisons, and the rerun
passed both (equiv 6 of 6, rtl 7 of 7, with 8 of 14,526 compare points
resting on random cycles).

The DRC deck ran on 282 of the top's 1,407 windows (36 of 128 for the slice)
and does not judge 15 rules that stock blocks break too. ASAP7 has no LVS
deck: LVS traces metal and vias to the cells' pins. The top's clocks check
passed, with a clock skew figure of 578 ps and a port skew of 144 ps. The skew figure was
not yet traced to the registers that set it.

The project's own checks ran on the same layouts: the target script (all
within limits but the top's own hold-buffer share, 9.44% against 8%), the
shift simulation through all eight chains of the final netlists, the
four-state check on the final netlists, and flat timing (setup +16.5 ps at
func SS, hold +6.7 ps).
