Fabric clock mux at either level and scan enable timing (runs t29 to t37)
=========================================================================

Two faults of the top signed off at 8f7dfb1 (t28) were mended together and
taken through a new top layout. The slice is unchanged (c19, rebuilt from the
same inputs).

- A ``scan_mode`` change made with ``clk_fabric`` low, and a ``clk_fabric``
  stopped low in shift mode and started again, cost the fabric-side
  registers the next rising edge of ``clk_fabric``. The fabric mux's release
  register was cleared at once by ``scan_mode`` but set again only at a
  falling edge of ``clk_fabric``. The locked top bench's run ``shift`` makes
  eight LATENCY writes and eight ERROR responses across such a change, and
  failed on 8f7dfb1's RTL as its pending list states.
- A burst started at the first core edge that sampled ``scan_en`` high, and
  ``scan_en`` reached the scan-enable pins through a tree of about 2 ns at SS.
  On t28, launched at a core edge, it missed phase 0 at slices 0 and 4 by
  791.9 ps (runs/top_reset_and_scan.rst, Scan enable at the pins of t28). The
  shift constraints held every scan-enable pin at 1 by case analysis, so the
  sign-off never timed the path, and the tester's lead of 2.1 ns could not be
  given with ``clk_core`` running.

Repairs
-------

- Fabric mux (4db6a6f). The release register is a set-reset kit register:
  ``scan_mode`` clears it at once, and with ``scan_mode`` low it is set while
  ``clk_fabric`` is low and at each falling edge.
- Scan enable (4db6a6f, 295fd92). A register samples ``scan_mode`` and
  ``scan_en`` at rest and at the edge after each E3, holds within a period,
  and drives every scan-enable pin of the top and the slices. A period starts
  from rest only once it has been 1 at two edges, so the first E0 comes two
  core edges after ``scan_en`` is first sampled high. Within a period it
  takes ``scan_mode``, so it is 0 from the first edge in functional mode
  whatever state the phases power up in.
- Constraints (fb9703d). The case analysis on the scan-enable pins is gone.
  The register's paths to the phase clocks get two core cycles for setup and
  hold against the phase edge a core cycle before the launch, and the top's
  scan flops' D checks are off in shift mode. In functional mode each mux's
  AND-OR cell gets data checks that hold ``scan_mode`` steady while the phase
  is high.
- Flow (41d153a, a162619) and sign-off configuration (73c56b9), below.

On the RTL, the locked bench passes every run but ``shift``, which now
passes its 16 changes with ``clk_fabric`` low and its eight with it high and
fails where it expects E0 at the first edge with ``scan_en`` high
(``first burst: scan_phase did not toggle at the first edge of the burst``).
That run, gatesim and mutants stand in ``signoff/pending`` until the bench
follows the new start. The shift-mode check (e6e4b67) asserts the scan
enable's two core cycles at every slice pin, ``scan_mode``'s distance from
any shift edge, and the fabric clock's edges across pulses of ``scan_mode``
with ``clk_fabric`` low and high and across bursts with ``clk_fabric`` stopped
at either level. It fails on t28's RTL stand-ins and on t28's final netlists
(188 faults, ``burst 0: slice 0 rose at core edge 0 with scan_en 1, last
changed at core edge -1``, ``scan_mode pulse with clk_fabric low: 4 rising
edges of clk_fabric gave 3 of the fabric clock``).

A reading of the change by someone who had no part in it, with the interface
rules, found one more fault (design review R25): from an unknown or
mid-period power-up state the register kept every scan-enable pin unknown or
1, so the core reset's synchronizer and register, which are scan flops, took
their scan inputs and the phases never reached rest. The four-state check
and the shift-mode check failed on t29's netlist from unknown state. 295fd92
mended it.

Layouts
-------

Each run is a whole top from synthesis (t29 to t31) or from the stage named,
on the same slice views. Hold cells are the buffers inserted by the
functional and shift hold repairs on global routes; the share and the placed
cells are check-targets on the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells, func + shift
     - Top hold share
     - Top placed cells
   * - t28
     - 8f7dfb1 (before the repair)
     - 1,574 + 356
     - 6.98%
     - 24,742
   * - t29
     - first layout; hold of the multicycle path at the launching edge
     - 1,951 + 1,161
     - 11.02%
     - 25,413
   * - t30
     - hold against the phase edge a core cycle before the launch
     - 1,951 + 398
     - 8.55%
     - 24,650
   * - t31
     - register cleared in functional mode (295fd92)
     - 2,163 + 602
     - about 10%
     - not read
   * - t32, from global routing
     - outputs buffered ahead of the hold repair
     - 2,159 + 604
     - not read
     - not read
   * - t33, from the tree
     - port reference from the earliest arrivals
     - 1,834 + 1,350
     - not read
     - not read
   * - t35, from global routing
     - D checks off in shift mode
     - 1,834 + 1,132
     - not read
     - not read
   * - t36, from the tree
     - the reference's arrivals on propagated clocks
     - 1,834 + 579
     - 8.50%
     - 24,293
   * - t37, from global routing
     - hold repairs read their constraints after the wires are estimated
     - 1,702 + 77
     - 6.43%
     - 23,662

t29's hold repair in shift mode put eight hold buffers on the trunk of the
scan enable tree, since the multicycle path kept hold at the launching edge:
the register's paths reached nearby pins 512 ps before their phase edge. The
register never changes at an edge at which a phase rises, or at the one
before, so hold now counts against the phase edge a core cycle before the
launch.

From t30 on, the hold repairs put about 400 buffers on the issue outputs that
t28 had done without. The port budgets count from the register nearest the
mean clock arrival, which the sign-off's SDC helper picks with each arrival
taken midway between its earliest and latest path. In the layout tool the
latest rising arrival of ``clk_core`` at a top register reads about 1.1 ns
after the earliest, on t28's and t31's global routes alike, at SS and FF and
with one corner loaded alone, so the pick followed those latest paths: on t31
a relay register 80 ps after the issue registers at FF, where the sign-off's
own pick is about 35 ps after them. t28 had picked an issue register. The
shift-mode hold repair also read its constraints before the wires were
estimated, and picked a done register. t32's output buffers did not help,
because each issue output already meets an inverter, which counts as a
buffer. a162619 replaces the helper's arrivals with the earliest ones in the
layout's sessions and reads the hold repairs' constraints again once the
wires are estimated. t33 and t36 show the two faults of the first version:
its arrivals were read on ideal clocks, and its first try at the shift
mode's D checks named the arc from D to CLK, which matched nothing (t34,
the same as t33).

ECO on t37: functional hold at FF 3.6 ps before (ten ends under the 10 ps
margin), 12.1 ps after 17 hold buffers; setup 78.0 ps (func, SS) and 222.6 ps
(shift, SS).

t37's final netlist holds 1,773 hold buffers. Traced from each buffer to the
registers or ports it feeds, 1,405 sit in front of the dispatch registers
(the ``disp_`` inputs, whose minimum delay of 0 counts from the mean clock
arrival), 108 in front of relay registers, about 100 on chain paths into SI
pins, 34 in front of AHB registers, 10 on ``ahb_hrdata`` outputs, and none on
the issue outputs.

Trial sign-off groups on t37
----------------------------

A sign-off run of the sdc, constrained, exceptions, clocks, slack,
electrical, corners, parasitics and crossings groups on t37 passed all but
crossings (setup +51.8 ps at SS, on ``scan_in[0]`` into the top's first scan
flop of chain 0 in functional mode; hold +2.8 ps at FF, on ``ahb_hwdata[8]``).
Crossings failed three items: in shift mode each reset synchronizer's second
stage is a scan flop whose scan-enable pin is no longer held, and a static
entry for the scan enable register matched nothing. 73c56b9 gives the reset
entries functional mode and a shift-mode entry of their own, and drops the
static entry; crossings then passed 16 of 16. The hold of +2.8 ps comes from
the sign-off's pick of reference for the AHB inputs, an address register 54 ps
ahead of the write data bank at FF, where the ECO's own pick left 12.1 ps.

Layout-tool sessions on t37, one corner a session, on the sign-off's
extracted parasitics:

- ``scan_mode`` at each mux's AND-OR cell: setup of the data check +320.4 ps
  at SS (muxes of slices 3 and 7) and +238.6 ps at FF.
- ``scan_mode`` to the fabric mux's gate, through its release register, and
  ``clk_fabric`` to the same gate, both from their pins: at SS 221.7 ps
  against 46.8 ps, at TT 152.4 against 31.1 ps, at FF 114.9 against 22.8 ps.
  The set or clear therefore lands at most 175 ps after the clock edge would,
  and the interface keeps rising edges of ``clk_fabric`` 400 ps away from a
  change of ``scan_mode``. The sign-off cannot time this: ``scan_mode`` is
  asynchronous to ``clk_fabric``.
- The scan enable register's worst setup at SS is +588.4 ps, to the
  ``scan_en`` pin of slice 4.

Record sign-off of t37 (73c56b9)
--------------------------------

One ``SIGNOFF_RECORD=1 make signoff`` in a clean clone of 73c56b9, with
``build/`` an empty folder and an empty HOME, 92 minutes, peak 23.0 GB. The
slice came out as c19 and the top as t37, both final DEFs equal to the trial
build's but for date stamps. The clone had no locked copy beside it, so the
lock group was not applicable there; ``signoff lock`` passes in the project.
Excerpts are in runs/excerpts/signoff_73c56b9/.

- ``iq_slice`` virus and shift: SIGNOFF PASS, 27 passed each.
- ``iq_top`` virus: SIGNOFF FAIL on coverage, with bench, gatesim and mutants
  open; 24 groups passed (setup +51.8 ps at SS, hold +2.8 ps at FF, power
  91.1 mW, IR drop 0.766% VDD and 1.038% VSS, crossings 16 of 16).
- ``iq_top`` shift: SIGNOFF FAIL on coverage, power and ir, with the same
  three open; 22 groups passed. Coverage runs only once every bench run
  passes, and power and ir take their activity from the shift run
  (``the workload test=shift fails on the final netlist``). Those rows were
  added to the pending list after the run (a8b913f, 64db02c); a run of the
  lock, design, bench and coverage groups at a8b913f gave coverage OPEN.
- Own checks: 14 of 17 steps passed; ``targets`` failed on the slice's
  placed cells alone (55,349; the top's 23,662 met 24,000), and the two top
  runs failed as above. Flat timing +43.2 ps setup at SS and +12.1 ps hold
  at FF; the shift-mode check passed on the RTL and the final netlists.

``make handoff HANDOFF_RUN=t37`` on those layouts failed its model
comparison at every corner on ten arcs: a falling ``scan_mode``'s setup and
hold against the rising edge of ``clk_fabric`` are on the layout, at the
fabric mux's gate, and not in the model that the layout tool writes. Every
arc of the model was within the tolerance at every point, and the abstract
passed. Not tried: filling those two checks into the model. The manifest
was not written.
