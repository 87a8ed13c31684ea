Top back end (run t03)
======================

The top was rebuilt around the slice's own abstract (``make top``): floorplan
from the slice's LEF, the top's scan segments, the clock tree through the
clock muxes, shift-hold repair, routing to M7 and the GDS with the eight
slices merged in. Checks were run one group at a time, since the whole run
waits for the slice's own sign-off reports.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 0.0
     - +105.0
     - +196.3
     - +37.7
     - +23.6
     - +11.2
   * - shift
     - +89.0
     - +396.2
     - +550.4
     - +37.7
     - +23.6
     - +11.2

The 0.0 ps at func SS is a lockup latch borrowing 54 ps of the 578 ps it may
borrow; the worst path without a latch has +40 ps. The die is
202.0 x 666.4 um with a 40.0 um spine and channels of 5.28 to 5.47 um, and
80 bumps (40 VDD, 40 VSS) at a 40 um pitch. The top has 42,775 placed cells.

What decided the layout:

- The lockup latches failed setup by 9.7 ps in functional mode, where a
  latch's output has half a cycle; each group of eight is now held beside the
  scan pins of the slice it feeds.
- A top chain segment that ended on a fabric flop made a clock crossing at
  ``scan_in`` (-178 ps), and one behind a clock gate broke the port skew
  check, so every segment starts and ends on a flop of the core mux.
- The tree builder put the slices' insertion delay ahead of the muxes, where
  it holds only in functional mode. Each mux output now gets its own tree, and
  delay buffers after each mux bring the ten branches within 10 ps of each
  other against the slice's 242 ps insertion delay (36 buffers).
- The repair at global routing buffered about 19,600 nets that enter or cross
  the slices and left the top at 26% SLVT. A leakage recovery pass after it
  brought that to 3.5%. Switching that buffering off is still open.

Electrical failed with 70 slew misses at the slices' ``iss_payload`` outputs,
whose slow timing model already showed 216 to 283 ps with no load outside. The
fix is in the slice (:doc:`slice_back_end`). Power and IR drop wait for the
slice's own sign-off reports. DRC, LVS, equivalence, gate simulation and the
level check were left to the whole run.
