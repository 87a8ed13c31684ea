Closing the slice's placed timing (runs s04 to s05)
===================================================

Run s03 left the slice at -271.7 ps after global placement, with input paths
from ``dsp_`` and ``ver_`` and the single-cycle loop both missing
(:doc:`slice_first_placement`). One change was made at a time, and each was judged
after the placement stage's own repair and detailed placement
(``make slice-detail``), with scan flops, clock gates, 5% derates and 40 ps
uncertainty in.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Loop slack (ps)
   * - s03
     - starting point (global placement only)
     - 36,508
     - -271.7
     - -548,513
     - -193.9
   * - s04
     - ``dsp_`` registered at the slice's input
     - 37,488
     - -179.9
     - -191,407
     - -140.3
   * - s04b
     - local wake from a stored producer index
     - 45,415
     - -287.7
     - -334,236
     - -152.1
   * - s04c
     - ``ver_`` and ``fill_`` on a 600 ps hop
     - 46,021
     - -28.1
     - -4,178
     - +14.3
   * - s04d
     - the pick's miss check moved after the winner's vector
     - 45,131
     - +47.9
     - 0
     - +71.8
   * - s05
     - ports on the east edge, chains starting there
     - 45,131
     - +46.6
     - 0
     - +98.4

What decided each step:

- After s04 the worst paths ran from ``ver_miss`` (then still at 850 ps) into
  the request flops, and the loop was still short.
- In s04b the synthesis-only bound on the verdict inputs hid their paths, so
  synthesis reported the clock met and built loose logic. Removing that bound
  and giving the verdicts their real 600 ps hop (s04c) brought the loop from
  -152 ps to +14 ps with no RTL change, because synthesis then saw the verdict
  path and restructured the netlist.
- The worst path of s04c ran from ``ver_miss`` through a miss check in every
  entry into every source's wake. Checking the pick's vector against the miss
  once, after the winner's vector multiplexer, gave s04d.
- In s05 the worst path is ``ver_miss[9]`` into ``g_entry[15].request``; the
  worst loop path, from ``g_entry[2].request`` to a source vector of
  ``g_entry[7]``, arrives at 1080 ps. The placer put the 24 request flops
  together near the middle of the entry array, so no region or padding was
  added.

The cost is size: the producer-index wakeup and its allocation compares took
the slice from 36,508 to 45,131 cells, and the die from 72.9 x 145.8 um to
79.65 x 159.3 um. The extra dispatch cycle lowers the top bench's virus run
from 5.954 to 5.82 picks per cycle. All figures are at placement with ideal
clocks; clock trees, routing and hold have not been run.
