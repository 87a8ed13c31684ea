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

Release 1.0 is **signed off** at commit 6b5c66d (runs/release_1_0.rst), and a
checkout of that commit rebuilds it.

Release 1.1 recovers the area and power that 1.0's layout steps spent beyond
what any limit or timing asked, with 1.0's RTL and testbench. It is
**signed off** at commit 7436b86 (runs/release_1_1.rst): one
`SIGNOFF_RELEASE=1 make signoff` in a clean checkout of that commit rebuilt
both levels (slice run c19, top run t24) and gave SIGNOFF PASS with the
release bars for `iq_slice` and `iq_top` in both workloads (the power virus in
functional mode and continuous shift), against the record of runs/signoff.csv
written by the record run at 7eeb667 (runs/record_1_1.rst). Every own check
of that run passed except the two 1.1 targets for placed cells, which three
or more attempts each missed and which stand in `signoff/pending`.
A checkout of 7436b86 rebuilds 1.1. Its hand-off views were collected by
`make handoff` at commit 14e6729 on the release run's layouts (HANDOFF PASS,
26 views): from that commit the top's timing model has its input setup and
hold tables filled from the timer on the routed top, since the model
writer's own tables were up to 3 ps optimistic on 63 inputs with a long wire
from pin to first cell, and `make handoff` at 7436b86 failed on them
(runs/release_1_1.rst, Hand-off at 14e6729). A clean clone with an empty
`build/` rebuilt both layouts and the hand-off from nothing in 20 minutes,
equal to these but for the date stamps in the GDS.

Since 1.1, three faults of the top are repaired (runs/top_reset_and_scan.rst):
a short core reset no longer lets a write answered ERROR take effect, a
`scan_mode` change with `clk_fabric` high no longer clocks the fabric
registers, and `scan_en` and `scan_mode` are now timed. **The repaired design
is not signed off.** Its layouts (slice c19, top t27) were rebuilt by one
`SIGNOFF_RECORD=1 make signoff` in a clean clone of d7aea66: the slice passed
(SIGNOFF PASS in both workloads); the top failed in both on one item of the
`sdc` group, `scan_mode`'s window, which the constraints gave from the falling
edge and the sign-off reads from the rising edge, and passed its other 28
groups. Commit 3a41ae8 gives the same window from the rising edge, and the
`sdc`, `slack`, `exceptions` and `constrained` groups then passed on t27 with
unchanged slacks, but no whole `make signoff` has run at that commit or
later, and runs/signoff.csv is still 1.1's record. The table below remains
1.1's, with the repaired layout's figures from the d7aea66 run in the last
column where they differ. 1.1 stays the last release.

## Targets and results

Layout and sign-off figures come from the 1.1 release run at commit 7436b86
(runs c19 and t24, runs/release_1_1.rst), which equal those of the record run
at 7eeb667; function figures from the benches,
which are 1.0's. The virus's power and IR drop are taken over the stretch of
the run in which every slice picks every cycle.

| Target | Specification | Measured (1.1 release run) | Run |
|---|---|---|---|
| Sustained picks per cycle | at least 6.0 | 6.0 | top bench `sustained` |
| Peak picks per cycle | 8 | 8 | top bench `peak` |
| Local dependent gap | at most 1 cycle | 1 | top bench `chains`, slice bench `local_gap` |
| Remote dependent gap | at most 4 cycles | 4 | top bench `chains` |
| Cells per slice | about 26,000 | 45,288 after synthesis, 55,349 placed (1.1 target 53,000: missed) | c19 |
| Cells in the top | about 15,000 | 11,024 after synthesis, 24,306 placed (1.1 target 24,000: missed); t27: 11,436 after synthesis, 24,920 placed | t24, t27 |
| Setup at SS, 40 ps uncertainty | slack at least 0 | slice +28.7 ps; top +77.5 ps; flat +43.2 ps; t27: top +129.3 ps, flat +43.2 ps | c19, t24, t27, flat |
| Hold at SS and FF, 8 ps, both modes | slack at least 0 | slice +10.3 ps; top +12.0 ps; flat +10.1 ps; t27: top +12.5 ps, flat +9.6 ps | c19, t24, t27, flat |
| SLVT share | at most 25% of cells | 6.77% of the whole design (slice 6.38%, top 13.89%); t27: 6.68% (top 12.02%) | targets |
| Port budgets | dispatch 550, issue 500, load pipe 625, AHB 900 ps | in the constraints; sign-off's sdc, clocks and slack checks pass | c19, t24 |
| Hold buffers | under 8% of cell area | 2.08% of the whole design; slice 1.84%, top 6.93%; t27: 2.13%, top 7.95% | targets |
| Static IR drop at 1.25 times power | at most 3% (slice 0.6%, top 1.8% at the workload's power) | slice 0.254% virus, 0.176% shift; top 0.933% virus, 0.555% shift; t27: top 0.966% virus, 0.555% shift | c19, t24, t27 |
| Virus power of the top with its slices | below 1.0's 93.7 mW (1.1 target) | 90.7 mW, of which the top's own 16.1 mW; slice 9.34 mW; t27: 90.9 mW | t24, c19, t27 |
| Channels between slices | at most 10 um | 5.47 um | targets |
| Scan chains per slice | eight, within 5% | eight, balanced within 0.17% | targets |
| Lockup latches | at every phase crossing | 24 of 24 crossings | targets |
| Shift through every chain | all four phases | eight chains of the final netlists, aligned by `scan_phase` alone, with a burst stopped and restarted; lengths equal to the chain definitions | shift simulation, chain check |
| Shift clocks across mode changes | bursts of whole periods, no slice clock edge at a mode change (interface specification, Scan shift) | on the RTL and on the final netlists of both levels, with the chains loaded through `scan_in` | shift-mode check |
| Control outputs after reset | never unknown | none unknown on the final netlists | four-state check |
| Outline at RTL freeze | slice at most 12,775 um², top at most 134,615 um² | 12,774 um² and 134,615 um² | c19, t24 |

1.1 against 1.0, from the record files of both (runs/record_1_1.rst; the
1.1 release run gave the same figures):

| Figure | 1.0 (c07, t13) | 1.1 (c19, t24) |
|---|---|---|
| Placed cells: slice, top, whole block | 56,735; 38,115; 491,995 | 55,349; 24,306; 467,098 |
| Virus power: top with slices, the top's own, slice | 93.7; 19.6; 9.26 mW | 90.7; 16.1; 9.34 mW |
| Setup at SS: slice, top, flat | +12.8; +53.0; +14.8 ps | +28.7; +77.5; +43.2 ps |
| Hold: slice, top, flat | +11.6; +9.3; +10.6 ps | +10.3; +12.0; +10.1 ps |

"targets", "flat", "shift simulation", "chain check", "shift-mode check" and
"four-state check" are the project's own checks (doc/checks.rst), run by
`make signoff` on the final layouts. The timing and IR tables per mode,
corner and rail, and the worst paths, are in doc/results.rst, generated by
`make results` from the reports of the 1.1 release run. The slice's size is
explained in runs/entries.rst, the placed cells of both levels by class in
runs/placed_cells.rst (1.0) and runs/area_recovery.rst (1.1): the function
needs about 45,000 cells a slice at the floor of 24 entries, 75% over the
estimate, and the placed total is 467,098 (eight slices of 55,349 and the
top's 24,306) against the estimate of 223,000.

The runs are listed in [runs/](runs/README.rst), with a record of each run that
decided something.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking
  and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers and cycle rules of both
  levels.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and of
  the later changes, and the test that covers each finding.
- [doc/models.rst](doc/models.rst): the Murphi models of the replay rules and the
  reference model.
- [doc/checks.rst](doc/checks.rst): the project's own checks.
- [doc/integration.rst](doc/integration.rst): notes for chip integration, with
  the hand-off views.
- [doc/results.rst](doc/results.rst): timing and IR results for both modes,
  generated from the release runs.

## Building and testing

The landing test is

    make ci

It runs the function checks of both levels (lock, design, bench, coverage and
mutants) with the sign-off command, takes the slice through synthesis and
global placement, proves that netlist equal to the RTL, checks the placed slice
against its floorplan and scan targets, runs early sign-off on both levels,
and checks the shift clocks across mode changes on the RTL. The top's
mutants run apart from its bench and coverage, with threads of their own. In a
clean clone with an empty home on this machine it took 20 minutes, while a
sign-off run of the top shared the machine.

    make signoff

rebuilds both levels from the RTL to GDS, with the ECO stage at the end of
each level's layout, runs the sign-off command on each level for both
workloads (the power virus in functional mode and continuous shift in shift
mode), and then the project's own checks on the final layouts. The slice's
two runs share the machine with the top's layout, and the top's two runs go
one after the other, since each peaks at about 21 GB (runs/signoff_memory.rst).
In one piece on this machine (15 cores, 47 GB) it took 194 minutes for 1.0,
with a peak of 26 GB in the top's virus run, 171 minutes for the 1.1 record
run, with a peak of 24.8 GB, and 199 minutes for the 1.1 release run, with a
peak of 23.9 GB, beside a CI run and a trial layout. `SIGNOFF_RECORD=1` renews
runs/signoff.csv from the runs, and `SIGNOFF_RELEASE=1` runs the four
sign-off runs with the release bars (`--release`), which compare their
figures with runs/signoff.csv and allow nothing open.

Release 1.0 was judged by `signoff run signoff/LEVEL.toml -D
variant=WORKLOAD --release --out build/release/LEVEL-WORKLOAD` for each level
and workload on the final layouts of a `make signoff`; the four runs took 51
to 129 minutes each, on a machine shared with the other runs
(runs/release_1_0.rst). A checkout of 1.0's release commit, 6b5c66d, still
rebuilds 1.0. Release 1.1 was judged by `SIGNOFF_RELEASE=1 make signoff` in a
clean checkout of its release commit, 7436b86 (runs/release_1_1.rst).

    make handoff

then collects the hand-off views (GDS, netlists, LEF abstracts and Liberty
timing models of both levels, SPEF by corner, SDC by mode, chain definitions)
under `build/handoff` with a manifest, once the top's timing model and
abstract match the layout (doc/integration.rst, Top views against the
layout), and `make results` regenerates doc/results.rst.

The project needs the machine's tools:

- `signoff`, the project's sign-off command, configured in `signoff/`;
- the synthesis, layout, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step;
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout,
  Verilator, Python 3, and ImageMagick for the placed-cell picture of the
  slice (`make slice-picture-cells`).

`make model` runs the Murphi models (Debian package `rumur`) and the reference
model's tests, outside CI. The layout stages have targets of their own
(`slice-synth` to `slice-views`, `top-synth` to `top-gds`), and
`flow/iq_slice/slice.mk` lists which target builds each slice view.
`build/` holds every result and is never committed.

## RTL freeze

The RTL was frozen at commit 2a9e64b. From then on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Commits 1d9e56d (review rows R20 to R22) and 22d55fc (a failing run of the
slice bench) changed it since.

## Open

- The repaired top is not signed off: no whole `make signoff` has run at
  3a41ae8 or later, whose constraints mend the one `sdc` item that failed at
  d7aea66 (runs/top_reset_and_scan.rst). runs/signoff.csv still holds 1.1's
  record, and doc/results.rst and the integration notes' measured tables
  still give 1.1's runs (t24 for the top).
- `scan_en` reaches the scan-enable pins of the registers, gates and slices,
  which the sign-off holds at 1 in shift mode, up to about 2.0 ns after the
  port at SS (read on t27 in a layout session); the interface specification
  asks the tester for 2.0 ns ahead of a burst's first E0. The shift-term
  select of each clock mux is not checked by the timer; on t27 at SS
  `scan_mode` reaches each by about 140 ps ahead of the next rising edge.
- t27's 2,227 hold cells (against t24's 1,925) were not traced.
- The top's timing model is held to the layout at port slews up to 60 ps. A
  probe at 120 ps and 40 fF found one setup arc 2.03 ps optimistic and one
  hold arc 2.38 ps pessimistic at SS, between the tables' index points at 80
  and 160 ps, beyond the check's 2 ps tolerance (doc/integration.rst, Top
  views against the layout).
- The slice's timing model, which the top's sign-off reads at every slice,
  is up to 2.9 ps optimistic on setup at 30 ps of pin slew and 6.6 ps at 100
  to 140 ps, on up to 228 of its 1,566 setup arcs a corner, for the same
  cause as the top's: `make handoff-slice-views-check` fails on the 1.1
  slice. With its check tables filled from the timer, as the top's are, it
  passed at every corner and point, and the top timed with it kept its worst
  setup (+77.89 ps at SS in that session) and hold (+12.17 ps at FF) slacks;
  the worst path into a slice input lost 0.10 ps (doc/integration.rst, Slice
  model against the layout). Flat timing reads no slice model. The 1.1
  slice keeps the model that its sign-off read.
- Two 1.1 targets are missed and stand in `signoff/pending` with their
  attempts: the slice's placed cells (55,349 against 53,000) and the top's
  (24,920 in t27, 24,306 in 1.1's t24, against 24,000) (runs/area_recovery.rst).
- Three top mutants survive (29 of 30 and 18 of 20 caught). Each sits in
  load-only state of a slice that never receives loads, which no port of the
  top can show (doc/checks.rst, Top tests that reach every entry).
- The top's virus stretch, in which every slice picks every cycle, lasts 48
  cycles: six dispatch lanes cannot refill eight slices that each pick once a
  cycle. Over the whole run the top averages 6.1 picks per cycle.
- The slice's size (runs/entries.rst).
- The reference model's age check on a stale producer index is not exercised
  by the Murphi pipeline model (doc/models.rst).
- The top has no timing model of its shift mode (doc/integration.rst, Top
  views against the layout, gives the reason). Its functional Liberty model
  and LEF abstract are held to the layout by `make handoff`.
- DRC in every sign-off run reads a sample of windows, and the kit has no LVS
  deck (runs/release_1_0.rst).
