Slice back end and sign-off (runs c01 to c04)
=============================================

The slice was taken from its placed database through the clock tree, routing
to M6, filler cells, GDS and its abstract and timing views
(``make slice-views``), then signed off for both workloads.

- c01: global routing stopped on six M6 pins with no access point
  (DRT-0073): ``dsp_class[2]``, ``dsp_lat[8]``, ``dsp_payload[134]``,
  ``iss_src0[4]``, ``ver_hit[10]`` and ``bc_in_vec[25]``. Each sat on the M6
  track next to a reserved band, whose routing blockage takes that track's
  spacing. M6 pins now keep one track clear of each band and fall back to M4,
  which gives 625 pins on M4 and 300 on M6.
- c02 and c03: routed clean. With ``scan_en`` left free for hold repair, the
  flow timed it against its 850 ps budget at 1.25 ns and built a
  1,444-cell buffer tree twelve deep for a signal that changes only between
  shift and capture. The flow's own constraints now give ``scan_en`` four
  core cycles (sign-off holds it by case analysis in each mode), and both
  benches assert that it never changes sooner than four cycles after its
  last change. The tree shrank to 256 cells and SLVT from 12.2% to 6.2%.
- c04: the whole sign-off passed 28 checks for each workload; the record
  check failed because no figures had been recorded yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Virus
     - Shift
   * - Setup, func, SS / TT / FF (ps)
     - +38.9 / +143.1 / +185.1
     - same
   * - Hold, both modes, SS / TT / FF (ps)
     - +40.5 / +22.9 / +9.0
     - same
   * - Power
     - 8.94 mW
     - 6.98 mW
   * - Static drop VDD / VSS (limit 0.6%)
     - 0.349% / 0.319%
     - 0.177% / 0.161%
   * - Run time
     - 15 min 55 s
     - 13 min 57 s

Worst setup path: ``ver_miss[7]`` into a countdown of ``g_entry[10]``. Worst
hold path: ``bc_in_vec[109]`` into its input register. Clock skew 20.5 ps,
latency 236 ps at SS, slew 34.8 ps. Hold buffers are 2.76% of the cell area.
The DRC deck ran on 36 of the die's 128 windows; 24,046 markers fell in 11
rules that stock blocks break too and were not judged. The kit's LVS is a
trace of metal and vias to the cells' pins.

After c04 the top's sign-off found slews up to the kit's 320 ps limit at the
slices' issue outputs (:doc:`top_back_end`). The slice's constraints now give
its outputs a 10 fF load and a 120 ps transition limit, and the issue outputs
of the slow timing model start at 13 ps instead of 283 ps.
