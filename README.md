# Leuser-IQ

Leuser-IQ is the issue scheduler of one core of a 96-core server processor. It
takes up to six micro-ops a cycle from rename, holds them in eight identical
slices of 24 entries, and issues up to one op a cycle from each slice. Wakeup
is by predicted latency: a picked op broadcasts its tag and latency, and each
waiting source counts down to its producer's result. Loads wake their
dependents speculatively, and a miss cancels them and replays them on the fill.
The design is built in ASAP7 at 800 MHz as one hardened slice (`iq_slice`),
placed eight times, under a top level (`iq_top`), in a functional mode and a
staggered scan shift mode.

<img src="doc/images/iq_top_routed.png" alt="The routed top with its eight slices" width="140">

The design is **not signed off**. The slice gives SIGNOFF PASS for both
workloads. The top's whole run of the final layout (t11) for the virus ended
SIGNOFF FAIL on two items: the gate-level shift run, on a wrong expectation of
the testbench that was then corrected, after which that check alone passed
for both workloads; and the routing check, where one tile's run was killed
(exit -9) while four sign-off runs shared the machine. Its DRC passed. The
shift workload's whole run had not finished at the time of writing. One of the project's own
target checks misses: the top's own hold buffers are 8.76% of its cell area
against 8% (3.37% over the whole design), as `signoff/pending` says. The RTL was frozen at commit 2a9e64b and
changed since for three findings of a second review of the plan (rows R20 to
R22 of doc/design_review.rst): a destination valid bit, shift phases that rest
between bursts, and the `scan_phase` output.

## Targets and results

Layout figures come from the layouts built at commit 2951d65 (run c06 for the
slice, t11 for the top); function figures from the benches at that commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained picks per cycle | at least 6.0 | 6.0 | top bench `sustained` |
| Peak picks per cycle | 8 | 8 | top bench `peak` |
| Local dependent gap | at most 1 cycle | 1 | top bench `chains`, slice bench `local_gap` |
| Remote dependent gap | at most 4 cycles | 4 | top bench `chains` |
| Cells per slice | about 26,000 | 45,344 after synthesis, 56,726 placed | c06 |
| Cells in the top | about 15,000 | 11,032 after synthesis | t11 |
| Setup at SS, 40 ps uncertainty | slack at least 0 | slice +12.8 ps; top +30.7 ps; flat +6.2 ps | c06, t11, flat |
| Hold at SS and FF, 8 ps, both modes | slack at least 0 | slice +7.3 ps; top +11.8 ps; flat +11.2 ps | c06, t11, flat |
| SLVT share | at most 25% of cells | 5.2% of the whole design (slice 4.9%, top 8.2%) | targets |
| Port budgets | dispatch 550, issue 500, load pipe 625, AHB 900 ps | in the constraints; sign-off's sdc and slack checks pass | c06, t11 |
| Hold buffers | under 8% of cell area | 3.4% of the whole design; the top alone 8.8% | targets |
| Static IR drop at 1.25 times power | at most 3% (slice 0.6%, top 1.8% at the workload's power) | slice 0.32% virus, 0.17% shift; top 1.00% virus (the shift run of t11 had not reached its IR check at the time of writing; 0.53% at t04); the two levels add to 1.32% for the virus, 1.65% at 1.25 times its power | c06, t11 |
| Channels between slices | at most 10 um | 5.47 um | targets |
| Scan chains per slice | eight, within 5% | eight of 576 to 577 flops | targets |
| Lockup latches | at every phase crossing | 24 of 24 crossings | targets |
| Shift through every chain | all four phases | eight chains of the final netlists, aligned by `scan_phase` alone, with a burst stopped and restarted | shift simulation |
| Shift clocks across mode changes | bursts of whole periods, no slice clock edge at a mode change (interface specification, Scan shift) | four bursts with six capture pulses, every edge in place | shift-mode check |
| Control outputs after reset | never unknown | none unknown on the final netlists | four-state check |

"targets", "flat", "shift simulation", "shift-mode check" and "four-state
check" are the project's own checks (doc/checks.rst), run by `make signoff` on the final layouts. The
slice's size is explained in runs/entries.rst: the function needs about 45,000
cells at the floor of 24 entries, 75% over the estimate, and the placed total
of the design is about 497,000 cells (eight slices of 56,726 and the top's
43,242) against the estimate of 223,000.

The runs are listed in [runs/](runs/README.rst), with a record of each run that
decided something.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking
  and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and cycle rules of both
  levels.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and of
  the later timing change, and the test that covers each finding.
- [doc/models.rst](doc/models.rst): the Murphi models of the replay rules and the
  reference model.
- [doc/checks.rst](doc/checks.rst): the project's own checks.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.

## Building and testing

The landing test is

    make ci

It runs the function checks of both levels (lock, design, bench, coverage and
mutants) with the sign-off command, takes the slice through synthesis and
global placement, proves that netlist equal to the RTL, checks the placed slice
against its floorplan and scan targets, runs early sign-off on both levels,
and checks the shift clocks across mode changes on the RTL. In a fresh clone
with an empty home folder it took 28 minutes here, beside three sign-off runs
on the same machine; the top's mutants take most of it.

    make signoff

rebuilds both levels from the RTL to GDS, runs the sign-off command on each
level for both workloads (the power virus in functional mode and continuous
shift in shift mode), and then the project's own checks on the final layouts.
It took about an hour and a half and up to about 20 GB when it was last run
in one piece, at run t04. For runs c06 and t11 its steps were run one by one,
with the same commands.

The project needs the machine's tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step;
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout,
  Verilator and Python 3.

`make model` runs the Murphi models (Debian package `rumur`) and the reference
model's tests, outside CI. The layout stages have targets of their own
(`slice-synth` to `slice-views`, `top-synth` to `top-gds`), and
`flow/iq_slice/slice.mk` lists which target builds each hand-off view.
`build/` holds every result and is never committed.

## RTL freeze

The RTL was frozen at commit 2a9e64b. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Commits 1d9e56d (review rows R20 to R22) and 22d55fc (a failing run of the
slice bench) changed it since.

## Open

- The item in `signoff/pending`, with its figure and cause.
- The slice's size (runs/entries.rst).
- The top's repair at global routing buffers about 19,600 nets that cross the
  slices, which no limit asks for (runs/top_back_end.rst).
- The Murphi pipeline model has not been rerun with the dispatch register, the
  second fill register or the destination valid bit. The reference model
  issues one cycle earlier than the RTL and does not judge ops at load
  latencies under 4 (doc/models.rst).
- Three mutants of the top survive. They change slot and miss-identifier state
  in slices that never hold a load, which no port can show.
- Two slice bench runs place ops by the slice's lowest-free-entry order, which
  the interface does not fix.
