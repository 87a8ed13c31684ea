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
functional mode and continuous shift). Every own check of that run passed
except the two 1.1 targets for placed cells, which stand in
`signoff/pending`. Its hand-off views were collected by `make handoff` at
commit 14e6729 on the release run's layouts (HANDOFF PASS, 26 views).

The present design keeps the slice of 1.1 (run c19) and has a new top
(run t37). In it a write answered ERROR during a short core reset takes no
effect, a change of `scan_mode` neither adds nor removes a rising edge of
`clk_fabric` at the fabric registers, and a register drives every
scan-enable pin, which the start of a burst gives two core cycles to settle
(interface specification, Scan shift). It is **signed off** at commit
1645b3a: one `SIGNOFF_RECORD=1 make signoff` in a clean checkout of that
commit rebuilt both levels and gave SIGNOFF PASS for `iq_slice` and `iq_top`
in both workloads. Every own check passed except the slice's placed cells, a
1.1 target that stands in `signoff/pending`. That run wrote runs/signoff.csv,
and `make handoff` on its layouts gave HANDOFF PASS with 26 views
(runs/top_signoff_t37.rst). No release run was made at that commit.

## Targets and results

Layout, sign-off and bench figures come from the record run at commit
1645b3a (runs c19 and t37, runs/top_signoff_t37.rst, excerpts in
runs/excerpts/signoff_1645b3a/). The virus's power and IR drop are taken
over the stretch of the run in which every slice picks every cycle.

| Target | Specification | Measured (record run at 1645b3a) | Run |
|---|---|---|---|
| Sustained picks per cycle | at least 6.0 | 6.0 | top bench `sustained` |
| Peak picks per cycle | 8 | 8 | top bench `peak` |
| Local dependent gap | at most 1 cycle | 1 | top bench `chains`, slice bench `local_gap` |
| Remote dependent gap | at most 4 cycles | 4 | top bench `chains` |
| Cells per slice | about 26,000 | 45,288 after synthesis, 55,349 placed (1.1 target 53,000: missed) | c19 |
| Cells in the top | about 15,000 | 11,397 after synthesis, 23,662 placed (1.1 target 24,000: met) | t37 |
| Setup at SS, 40 ps uncertainty | slack at least 0 | slice +28.7 ps; top +51.8 ps; flat +43.2 ps | c19, t37, flat |
| Hold at SS and FF, 8 ps, both modes | slack at least 0 | slice +10.3 ps; top +2.8 ps; flat +12.1 ps | c19, t37, flat |
| SLVT share | at most 25% of cells | 6.85% of the whole design (slice 6.38%, top 15.51%) | targets |
| Port budgets | dispatch 550, issue 500, load pipe 625, AHB 900 ps | in the constraints; sign-off's sdc, clocks and slack checks pass | c19, t37 |
| Hold buffers | under 8% of cell area | 2.06% of the whole design; slice 1.84%, top 6.43% | targets |
| Static IR drop at 1.25 times power | at most 3% (slice 0.6%, top 1.8% at the workload's power) | slice 0.254% virus, 0.176% shift; top 1.038% virus, 0.555% shift; both levels at 1.25 times 1.602% virus, 0.914% shift | c19, t37 |
| Virus power of the top with its slices | below 1.0's 93.7 mW (1.1 target) | 91.1 mW, of which the top's own 16.4 mW; slice 9.34 mW | t37, c19 |
| Channels between slices | at most 10 um | 5.47 um | targets |
| Scan chains per slice | eight, within 5% | eight, balanced within 0.17% | targets |
| Lockup latches | at every phase crossing | 24 of 24 crossings | targets |
| Shift through every chain | all four phases | eight chains of the final netlists, aligned by `scan_phase` alone, with a burst stopped and restarted; lengths equal to the chain definitions | shift simulation, chain check |
| Shift clocks across mode changes | bursts of whole periods, no slice clock edge at a mode change, scan-enable pins settled two core edges before use, no fabric clock edge added or lost (interface specification, Scan shift) | on the RTL and on the final netlists of both levels, with the chains loaded through `scan_in` | shift-mode check |
| Control outputs after reset | never unknown | none unknown on the final netlists | four-state check |
| Outline at RTL freeze | slice at most 12,775 um², top at most 134,615 um² | 12,774 um² and 134,615 um² | c19, t37 |

The releases and the later designs, from their record files
(runs/record_1_1.rst for 1.0 and 1.1; the 1.1 release run gave the same
figures):

| Figure | 1.0 (c07, t13) | 1.1 (c19, t24) | signed off at 8f7dfb1 (c19, t28) | present (c19, t37) |
|---|---|---|---|---|
| Placed cells: slice, top, whole block | 56,735; 38,115; 491,995 | 55,349; 24,306; 467,098 | 55,349; 24,742; 467,534 | 55,349; 23,662; 466,454 |
| Virus power: top with slices, the top's own, slice | 93.7; 19.6; 9.26 mW | 90.7; 16.1; 9.34 mW | 91.0; 16.4; 9.34 mW | 91.1; 16.4; 9.34 mW |
| Shift power: top with slices, slice | 66.6; 7.06 mW | 66.5; 7.29 mW | 66.5; 7.29 mW | 66.2; 7.29 mW |
| Setup at SS: slice, top, flat | +12.8; +53.0; +14.8 ps | +28.7; +77.5; +43.2 ps | +28.7; +77.1; +43.2 ps | +28.7; +51.8; +43.2 ps |
| Hold: slice, top, flat | +11.6; +9.3; +10.6 ps | +10.3; +12.0; +10.1 ps | +10.3; +11.6; +12.1 ps | +10.3; +2.8; +12.1 ps |

"targets", "flat", "shift simulation", "chain check", "shift-mode check" and
"four-state check" are the project's own checks (doc/checks.rst), run by
`make signoff` on the final layouts. The timing and IR tables per mode,
corner and rail, and the worst paths, are in doc/results.rst, generated by
`make results` from the reports of the record run at 1645b3a. The slice's size is
explained in runs/entries.rst, the placed cells of both levels by class in
runs/placed_cells.rst (1.0) and runs/area_recovery.rst (1.1): the function
needs about 45,000 cells a slice at the floor of 24 entries, 75% over the
estimate, and the placed total is 466,454 (eight slices of 55,349 and the
top's 23,662) against the estimate of 223,000.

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
clean clone with an empty home on this machine it took 10 minutes at commit
9e21c28, with the machine to itself.

    make signoff

rebuilds both levels from the RTL to GDS, with the ECO stage at the end of
each level's layout, runs the sign-off command on each level for both
workloads (the power virus in functional mode and continuous shift in shift
mode), and then the project's own checks on the final layouts. The slice's
two runs share the machine with the top's layout, and the top's two runs go
one after the other, since each peaks at about 23 GB (runs/signoff_memory.rst).
In one piece on this machine (15 cores, 47 GB) the record run at 1645b3a
took 93 minutes, with a peak of 22.7 GB in the top's shift run; earlier runs'
times are in their records. `SIGNOFF_RECORD=1` renews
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

- The fabric clock mux's release register is set and cleared by `scan_mode`,
  which is asynchronous to `clk_fabric`, so no timer check holds the window
  that the interface specification gives (no rising edge of `clk_fabric`
  within 400 ps of a change of `scan_mode`). A layout-tool session on t37
  found the set or clear at the mux's gate at most 175 ps (SS) after the
  clock edge would reach it (runs/top_fabric_and_scan_enable.rst). The
  top's timing model holds the setup and hold of a falling `scan_mode`
  against the rising edge of `clk_fabric` at that gate (13.7 and 29.7 ps at
  SS on t37), both well inside that window.
- The sign-off reads `scan_mode`'s functional window against the mean clock
  arrival of the port registers, which moves with the clock tree, while the
  constraints give it from `clk_core` at the pin. The entry in
  `signoff/iq_top_scan_mode_layout.toml` (400 to 410 ps) is the part of the
  window that every corner shares on t37 (396.8 to 423.4 ps), and a tree
  whose arrivals move by more than about 10 ps needs new bounds.
- The layout's sessions pick the register that the port budgets count from
  by its earliest clock arrival (`flow/iq_top/port_reference.tcl`), and the
  sign-off by its arrival midway between earliest and latest. On t37 the two
  picks differ for the AHB inputs: the ECO stage left 12.1 ps of hold at FF,
  and the sign-off reads +2.8 ps on `ahb_hwdata[8]`.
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
  FF) slacks, which was not repeated on t37;
  the worst path into a slice input lost 0.10 ps (doc/integration.rst, Slice
  model against the layout). Flat timing reads no slice model. The 1.1
  slice keeps the model that its sign-off read.
- One 1.1 target is missed and stands in `signoff/pending` with its
  attempts: the slice's placed cells (55,349 against 53,000)
  (runs/area_recovery.rst).
- Three top mutants survived in the record run at 1645b3a (29 of 30 and
  18 of 20 caught). Each sits in load-only state of a slice
  that never receives loads, which no port of the top can show
  (doc/checks.rst, Top tests that reach every entry).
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
