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

The design is **not signed off**. Both levels give SIGNOFF PASS for both
workloads, but one of the project's own target checks misses: the top's own
hold buffers are 9.44% of its cell area against 8% (2.98% over the whole
design), as `signoff/pending` says. The RTL is frozen at commit 2a9e64b.

## Targets and results

Layout figures come from the layouts built at commit e7af641 (run c05 for the
slice, t04 for the top); function figures from the benches at commit 225441d
and later.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained picks per cycle | at least 6.0 | 6.0 | top bench `sustained` |
| Peak picks per cycle | 8 | 8 | top bench `peak` |
| Local dependent gap | at most 1 cycle | 1 | top bench `chains`, slice bench `local_gap` |
| Remote dependent gap | at most 4 cycles | 4 | top bench `chains` |
| Cells per slice | about 26,000 | 45,481 after synthesis, 56,596 placed | c05 |
| Cells in the top | about 15,000 | 10,880 after synthesis | t04 |
| Setup at SS, 40 ps uncertainty | slack at least 0 | slice +30.5 ps; top +62.6 ps; flat +16.5 ps | c05, t04, flat |
| Hold at SS and FF, 8 ps, both modes | slack at least 0 | slice +7.1 ps; top +11.5 ps; flat +6.7 ps | c05, t04, flat |
| SLVT share | at most 25% of cells | 9.5% of the whole design (slice 9.8%, top 5.6%) | targets |
| Port budgets | dispatch 550, issue 500, load pipe 625, AHB 900 ps | in the constraints; sign-off's sdc and slack checks pass | c05, t04 |
| Hold buffers | under 8% of cell area | 3.0% of the whole design; the top alone 9.4% | targets |
| Static IR drop at 1.25 times power | at most 3% (slice 0.6%, top 1.8% at the workload's power) | slice 0.41% virus, 0.22% shift; top 1.03% virus, 0.53% shift; the two levels add to 1.44% for the virus, 1.80% at 1.25 times its power | c05, t04 |
| Channels between slices | at most 10 um | 5.44 um | targets |
| Scan chains per slice | eight, within 5% | eight of 572 to 573 flops | targets |
| Lockup latches | at every phase crossing | 24 of 24 crossings | targets |
| Shift through every chain | all four phases | eight chains of the final netlists | shift simulation |
| Control outputs after reset | never unknown | none unknown on the final netlists | four-state check |

"targets", "flat", "shift simulation" and "four-state check" are the project's
own checks (doc/checks.rst), run by `make signoff` on the final layouts. The
slice's size is explained in runs/entries.rst: the function needs about 45,000
cells at the floor of 24 entries, 75% over the estimate, and the placed total
of the design is about 493,000 cells (eight slices of 56,596 and the top's 40,610) against the estimate of 223,000.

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
against its floorplan and scan targets, and runs early sign-off on both levels.
It took about 14 minutes here.

    make signoff

rebuilds both levels from the RTL to GDS, runs the sign-off command on each
level for both workloads (the power virus in functional mode and continuous
shift in shift mode), and then the project's own checks on the final layouts.
It takes about an hour and a half and up to about 20 GB.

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

The RTL is frozen at commit 2a9e64b. From then on an RTL change needs a reason
from a report, a review or a failing test, written in its commit.

## Open

- The item in `signoff/pending`, with its figure and cause.
- The slice's size (runs/entries.rst).
- The top's repair at global routing buffers about 19,600 nets that cross the
  slices, which no limit asks for (runs/top_back_end.rst).
- The Murphi pipeline model has not been rerun with the dispatch register and
  the second fill register.
