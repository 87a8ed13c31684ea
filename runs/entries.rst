Entry count (runs s01, s02)
===========================

The slice was first synthesized at the planned 32 entries with the project's
synthesis script and the slice's functional constraints (``make slice-synth``).
It came to 54,841 cells with 5,147 flops, more than twice the specification's
26,000. ``ENTRIES`` was then set to 24, the lowest that the specification
allows, and the slice was synthesized again.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries
     - Cells
     - Flops
     - GPL WNS (ps)
     - Loop slack (ps)
   * - s01
     - 32
     - 54,841
     - 5,147
     - -350.9
     - -323.9
   * - s02
     - 24
     - 38,855
     - not read
     - -323.2
     - -285.9
   * - s03
     - 24
     - 36,508
     - 3,879
     - -271.7
     - -193.9

Run s03 differs from s02 only in synthesis effort and the leakage weight of the
synthesis script.

At 24 entries the slice is still about 40% over its estimate. A breakdown of a
quick synthesis of the RTL at 24 entries puts 30% of the cells in the tag
compares (48 sources against the own pick, seven remote picks and eight
completions), 33% in the entries (mostly the six-lane write) and 24% in the
source state. With the clock relaxed to 5 ns the same RTL still needs about
37,000 cells, so the excess comes from the function and not from timing
repair. The specification's estimate was about 30,000 cells at 24 entries. Function was
neither padded nor cut. The size check of sign-off allows 1.5 times its planned 52,000
cells, so it is not at risk.
