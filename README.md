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
registers, and `scan_en` and `scan_mode` are now timed. The repaired design
is **signed off** at commit 8f7dfb1: one `SIGNOFF_RECORD=1 make signoff` in a
clean checkout of that commit rebuilt both levels (slice run c19, as in 1.1,
and top run t28) and gave SIGNOFF PASS for `iq_slice` and `iq_top` in both
workloads, and every own check passed except the two 1.1 targets for placed
cells, which stand in `signoff/pending`. That run wrote the record in
runs/signoff.csv, and `make handoff` on its layouts passed (26 views). One
`SIGNOFF_RELEASE=1 make signoff` in a clean checkout of commit b11985f then
rebuilt the same final DEF of both levels and gave SIGNOFF PASS with the
release bars for both levels in both workloads, every figure within that
record, with the same own checks (runs/top_reset_and_scan.rst, excerpts in
runs/excerpts/release_b11985f/). A checkout of b11985f rebuilds the repaired
design. It has no release number, and 1.1 stays the last numbered release.

## Targets and results

Layout, sign-off and bench figures come from the record run at commit
8f7dfb1 (runs c19 and t28, runs/top_reset_and_scan.rst, excerpts in
runs/excerpts/signoff_8f7dfb1/). The virus's power and IR drop are taken
over the stretch of the run in which every slice picks every cycle.

| Target | Specification | Measured (record run at 8f7dfb1) | Run |
|---|---|---|---|
| Sustained picks per cycle | at least 6.0 | 6.0 | top bench `sustained` |
| Peak picks per cycle | 8 | 8 | top bench `peak` |
| Local dependent gap | at most 1 cycle | 1 | top bench `chains`, slice bench `local_gap` |
| Remote dependent gap | at most 4 cycles | 4 | top bench `chains` |
| Cells per slice | about 26,000 | 45,288 after synthesis, 55,349 placed (1.1 target 53,000: missed) | c19 |
| Cells in the top | about 15,000 | 11,434 after synthesis, 24,742 placed (1.1 target 24,000: missed) | t28 |
| Setup at SS, 40 ps uncertainty | slack at least 0 | slice +28.7 ps; top +77.1 ps; flat +43.2 ps | c19, t28, flat |
| Hold at SS and FF, 8 ps, both modes | slack at least 0 | slice +10.3 ps; top +11.6 ps; flat +12.1 ps | c19, t28, flat |
| SLVT share | at most 25% of cells | 6.95% of the whole design (slice 6.38%, top 17.01%) | targets |
| Port budgets | dispatch 550, issue 500, load pipe 625, AHB 900 ps | in the constraints; sign-off's sdc, clocks and slack checks pass | c19, t28 |
| Hold buffers | under 8% of cell area | 2.08% of the whole design; slice 1.84%, top 6.98% | targets |
| Static IR drop at 1.25 times power | at most 3% (slice 0.6%, top 1.8% at the workload's power) | slice 0.254% virus, 0.176% shift; top 1.034% virus, 0.555% shift; both levels at 1.25 times 1.597% virus, 0.914% shift | c19, t28 |
| Virus power of the top with its slices | below 1.0's 93.7 mW (1.1 target) | 91.0 mW, of which the top's own 16.4 mW; slice 9.34 mW | t28, c19 |
| Channels between slices | at most 10 um | 5.47 um | targets |
| Scan chains per slice | eight, within 5% | eight, balanced within 0.17% | targets |
| Lockup latches | at every phase crossing | 24 of 24 crossings | targets |
| Shift through every chain | all four phases | eight chains of the final netlists, aligned by `scan_phase` alone, with a burst stopped and restarted; lengths equal to the chain definitions | shift simulation, chain check |
| Shift clocks across mode changes | bursts of whole periods, no slice clock edge at a mode change (interface specification, Scan shift) | on the RTL and on the final netlists of both levels, with the chains loaded through `scan_in` | shift-mode check |
| Control outputs after reset | never unknown | none unknown on the final netlists | four-state check |
| Outline at RTL freeze | slice at most 12,775 um², top at most 134,615 um² | 12,774 um² and 134,615 um² | c19, t28 |

The releases and the repaired design, from their record files
(runs/record_1_1.rst for 1.0 and 1.1; the 1.1 release run gave the same
figures):

| Figure | 1.0 (c07, t13) | 1.1 (c19, t24) | repaired (c19, t28) |
|---|---|---|---|
| Placed cells: slice, top, whole block | 56,735; 38,115; 491,995 | 55,349; 24,306; 467,098 | 55,349; 24,742; 467,534 |
| Virus power: top with slices, the top's own, slice | 93.7; 19.6; 9.26 mW | 90.7; 16.1; 9.34 mW | 91.0; 16.4; 9.34 mW |
| Setup at SS: slice, top, flat | +12.8; +53.0; +14.8 ps | +28.7; +77.5; +43.2 ps | +28.7; +77.1; +43.2 ps |
| Hold: slice, top, flat | +11.6; +9.3; +10.6 ps | +10.3; +12.0; +10.1 ps | +10.3; +11.6; +12.1 ps |

"targets", "flat", "shift simulation", "chain check", "shift-mode check" and
"four-state check" are the project's own checks (doc/checks.rst), run by
`make signoff` on the final layouts. The timing and IR tables per mode,
corner and rail, and the worst paths, are in doc/results.rst, generated by
`make results` from the reports of the record run at 8f7dfb1. The slice's size is
explained in runs/entries.rst, the placed cells of both levels by class in
runs/placed_cells.rst (1.0) and runs/area_recovery.rst (1.1): the function
needs about 45,000 cells a slice at the floor of 24 entries, 75% over the
estimate, and the placed total is 467,534 (eight slices of 55,349 and the
top's 24,742) against the estimate of 223,000.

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
peak of 23.9 GB, beside a CI run and a trial layout, and 86 minutes for the
record run of the repaired design at 8f7dfb1, with a peak of 24.4 GB, and
88 minutes for its release run at b11985f, with a peak of 23.8 GB. `SIGNOFF_RECORD=1` renews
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

- The sign-off reads `scan_mode`'s functional window against the mean clock
  arrival of the port registers, which moves with the clock tree, while the
  constraints give it from `clk_core` at the pin. The entry in
  `signoff/iq_top_scan_mode_layout.toml` (400 to 410 ps) is the part of the
  window that every corner shares on t28 (395.2 to 419.8 ps), and a tree
  whose arrivals move by more than about 10 ps needs new bounds.
- The sign-off holds the scan-enable pins of the registers, gates and slices
  at 1 in shift mode, so it does not time `scan_en` to them. Layout-tool
  sessions on t28 with those pins freed found that `scan_en` needs 2.05 ns
  ahead of a burst's first E0 at SS to reach slices 0 and 4, and that,
  falling at the earliest moment its port budget allows after the last E3,
  it reaches slices 3 and 7 up to 42 ps (FF) before their last shift has
  been held. The interface specification now asks the tester for 2.1 ns
  ahead of E0 and for `scan_en` to stay 1 until 200 ps after the last E3
  (was 2.0 ns and no hold after E3, read on t27). The shift-term select of
  each clock mux is not checked by the timer. On t28 at SS `scan_mode`, at
  the end of its window, reaches each by 1,297 ps after the rising edge
  before the window, 181 ps before the earliest phase output can rise at the
  next core edge (1,478 ps), and 18 ps before that core edge, less the
  uncertainty, reaches the mux's functional gate (on t27 the latter was
  about 140 ps). A rising select with the phases at rest changes no clock,
  so the first of these is the margin that counts, and no check holds it.
- The top's hold cells (6.98% of its cell area on t28, 6.93% on t24) were not
  traced on t28.
- The top's timing model is held to the layout at port slews up to 60 ps. A
  probe at 120 ps and 40 fF found one setup arc 2.03 ps optimistic and one
  hold arc 2.38 ps pessimistic at SS, between the tables' index points at 80
  and 160 ps, beyond the check's 2 ps tolerance (doc/integration.rst, Top
  views against the layout).
- The slice's timing model, which the top's sign-off reads at every slice,
  is up to 2.9 ps optimistic on setup at 30 ps of pin slew and 6.6 ps at 100
  to 140 ps, on up to 228 of its 1,566 setup arcs a corner, for the same
  cause as the top's: `make handoff-slice-views-check` fails on the slice
  c19. With its check tables filled from the timer, as the top's are, it
  passed at every corner and point, and the 1.1 top (t24) timed with it kept
  its worst setup (+77.89 ps at SS in that session) and hold (+12.17 ps at
  FF) slacks, which was not repeated on t28;
  the worst path into a slice input lost 0.10 ps (doc/integration.rst, Slice
  model against the layout). Flat timing reads no slice model. The 1.1
  slice keeps the model that its sign-off read.
- Two 1.1 targets are missed and stand in `signoff/pending` with their
  attempts: the slice's placed cells (55,349 against 53,000) and the top's
  (24,742 in t28, 24,306 in 1.1's t24, against 24,000) (runs/area_recovery.rst).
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
