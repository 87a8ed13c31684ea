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

<img src="doc/images/iq_slice_placed.png" alt="The slice after global placement" width="160">

The design is **not signed off**. It is at its trial netlist: the RTL of both
levels passes both benches, the slice is placed on its own floorplan, and the
top is placed around a stand-in slice while the slice's timing is closed.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained picks per cycle | at least 6.0 | 6.0 | top bench, run `sustained` | 5408bb6 |
| Peak picks per cycle | 8 | 8 | top bench, run `peak` | 5408bb6 |
| Local dependent gap | at most 1 cycle | 1 | top bench `chains`, slice bench `local_gap` | 5408bb6 |
| Remote dependent gap | at most 4 cycles | 4 | top bench, run `chains` | 5408bb6 |
| Cells per slice | about 26,000 | 45,131 at 24 entries, after synthesis | s05 | 90052c6 |
| Cells in the top | about 15,000 | 11,339, after synthesis | t01 | 0cdd4ee |
| Setup at SS, 40 ps uncertainty | slack at least 0 | slice +46.6 ps after placement, ideal clocks | s05 | 90052c6 |
| Hold at SS and FF, 8 ps, both modes | slack at least 0 | not run | | |
| SLVT share | at most 25% of cells | slice 8.0% at placement | s05 | 90052c6 |
| Port budgets | dispatch 550, issue 500, load pipe 625, AHB 900 ps | in the constraints; early sign-off of the slice passes | | |
| Hold buffers | under 8% of cell area | not run | | |
| Static IR drop at 1.25 times power | at most 3% per rail | not run (top estimate 1.17% on a stand-in) | t02 | 45bddc5 |
| Channels between slices | at most 10 um | 5.4 um on the stand-in floorplan | t02 | 45bddc5 |
| Scan chains per slice | eight, within 5% | eight of 572 to 573 flops | s05 | 90052c6 |
| Lockup latches | at every phase crossing | three per top chain in the RTL, not yet checked on a layout | | |

The runs are described in [runs/](runs/README.rst). The slice's size is
explained in runs/entries.rst, its first placement in
runs/slice_first_placement.rst and the timing closure at placement in
runs/slice_timing_closure.rst.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking
  and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and cycle rules of both
  levels.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the
  test that covers each finding.
- [doc/models.rst](doc/models.rst): the Murphi models of the replay rules and the
  reference model.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.

## Building and testing

The landing test is

    make ci

It runs the function checks of both levels (lock, design, bench and mutants)
with the sign-off command, takes the slice through synthesis and global
placement, proves that netlist equal to the RTL, checks the placed slice
against its floorplan and scan targets, and runs early sign-off on both levels.
It needs the machine's tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step;
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, and
  Python 3.

`make model` runs the Murphi models (Debian package `rumur`) and the reference
model's tests, outside CI. Other targets: `slice-synth`, `slice-floorplan`,
`slice-place`, `top-synth`, `top-floorplan`, `top-place`.

`build/` holds every result and is never committed.

## Status

Open: the slice's size (74% over its estimate, runs/entries.rst), the slice's
abstract and the top on it, clock trees, routing, the full sign-off and the
project's own checks for shift simulation, four-state simulation, flat timing
and the targets that sign-off does not measure. The RTL is not frozen.
