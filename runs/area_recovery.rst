Area recovery for release 1.1 (runs c08 to c20, t14 to t24)
============================================================

Release 1.0 placed 38,115 cells of the top's own (run t13) and 56,735 in each
slice (run c07), where the *Leuser-IQ specification*, section Size, estimates
15,000 and 26,000. Most of the top's excess was buffering that no limit asked
for (:doc:`placed_cells`). Release 1.1 aims at 24,000 placed cells in the top
and 53,000 in the slice, with the function, the limits and every other target
unchanged. Each change below was judged on global routes, after the hold
repair: placed cells by class, setup and hold at SS and FF, slew and load, and
overflow.

Placed cells are counted as the sign-off counts them, without taps, row ends,
fill and the slice instances. The trial runs of the top used the slice's
release 1.0 views (run c07), so their slices are the same in each.

Cause at the top
----------------

The layout tool's repair also sharpens edges against crosstalk from switching
neighbours, and at the top it takes every net into or over a slice for such a
net (the tool's message is quoted in tools/README.rst). On the global routes
of t13 it found 15,551 of them and inserted 18,575 buffers, and the trial
repairs inside the timing-driven placement, with the same repair, had already
kept 14,624 at placement. No limit of the specification and no check of the sign-off reads
crosstalk. The repair on the same global routes of t13, run again in a
separate session with the crosstalk repair turned off, inserted no buffer at
all, and the setup slack on those routes was +35.8 ps after it, against
-446 ps after the repair with it, whose buffers had loaded the paths that
setup repair then had to clean up.

The tool's settings (``tools/layout_settings.tcl``) now turn this crosstalk
repair off at both levels, from the floorplan on. The slew, load and fanout
repairs stay.

Trial runs of the top
---------------------

Figures on the global routes, after both hold sessions. Setup is the
functional mode at SS. Hold is the worst of both modes at SS and FF. Every
run ended with no edge over the real track count (a few edges over the
adjusted capacity, with free tracks).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed cells
     - Setup
     - Hold
     - Hold cells
   * - t13
     - release 1.0 (its global routes)
     - 38,115
     - -2.4
     - +11.5
     - 2,820
   * - t14
     - crosstalk repair off
     - 26,855
     - -45.2
     - +10.8
     - 3,956
   * - t15
     - t14, and placement keeps none of its trial repairs
       (``GPL_KEEP_OVERFLOW = 0``)
     - 25,810
     - +60.0
     - +11.2
     - 3,206
   * - t16
     - t15, and wires longer than 150 um cut by the placement's repair
     - 26,173
     - -36.4
     - +11.0
     - 3,768
   * - t17
     - t15, and no port buffers (``DONT_BUFFER_PORTS = 1``)
     - 25,029
     - +2.1
     - +10.8
     - 3,691
   * - t18
     - t17, and the dispatch registers held at the middle of the spine
     - 26,582
     - +33.3
     - +10.7
     - 4,561
   * - t19
     - t18, and the layout tool's price of area against speed at 0.6 (default 1.2)
     - 26,568
     - +37.1
     - +10.2
     - 4,367
   * - t20
     - t17, and one planned repeater a slice row on each of the 798 bus nets
     - 27,414
     - -130.5
     - +11.4
     - 4,945

In t15 the placement's slew repair inserted 5,929 buffers in 1,808 nets where
the trial repairs had kept 10,232, and setup repair behind the clock tree
brought the top from -583 ps to +77.6 ps. Port buffers (1,259 cells in t15)
isolate nothing that the constraints need: every input has a driving cell and
every output a load.

The hold cells are the other large class. Of the 457 ends under 10 ps before
the functional hold session of t15, 370 are the dispatch lane registers, fed
straight from the ``disp_`` inputs at -97 ps. The inputs count from the
register nearest the mean clock arrival, which the early derate puts at
591 ps, while the lane registers sit at 690 to 700 ps and the late derate adds
5%. Each such path then needs about 100 ps of delay, three to five hold cells.

Three attempts at the bus trees did not pay:

- t16 cut long wires at placement. More buffers, and setup repair then had
  to take them out again.
- t18 moved the 462 dispatch registers from the north end to the middle of
  the spine, so that each lane reaches the farthest slice in about 330 um
  instead of 630 um. The trees kept about seven buffers a net, because the
  wire from the middle runs both ways, and the lane registers' paths to the
  steering grew.
- t20 planned the trees from the wire: a BUFx8 a slice row on the spine's
  middle line, drawn for M7 (12.5 ohm and 0.15 fF a um), where the spacing for
  least delay is about 210 um. The repairs price wires at the average of the
  layers (32 ohm a um), for which that spacing is about 120 um, so the
  placement's repair put a buffer between every two repeaters. Left free, the
  repeaters were sized down to BUFx2 first. Setup started at -630 ps behind
  the clock tree and ended at -130 ps.

t17 is the best of these. A hold session on its global routes with the
largest hold buffer alone (and the plain buffers) inserted 2,066 cells in the
functional mode against 2,378 with all four sizes, with the same setup slack,
so the flow now uses that cell alone at both levels.

Trial runs of the slice
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed cells
     - Setup
     - Hold (FF)
     - Hold cells
   * - c07
     - release 1.0 (its global routes)
     - 56,724
     - +8.5
     - +12.8
     - 2,548
   * - c08
     - crosstalk repair off
     - 56,724
     - +8.5
     - +12.8
     - 2,548
   * - c09
     - c08, and hold repaired once on global routes with the hold buffers
       (not behind the clock tree with plain buffers)
     - 55,713
     - -1.1
     - +12.5
     - 1,869
   * - c10
     - c09, and placement keeps none of its trial repairs
     - 54,932
     - +19.3
     - +11.7
     - 1,953
   * - c11
     - c10, and the layout tool's setting that spends spare slack on area
     - 55,611
     - +19.3
     - +11.6
     - 1,548
   * - c12
     - c10, and no port buffers
     - 54,986
     - -2.8
     - +2.0
     - 1,847
   * - c13
     - c10, and placement density 0.70 (was 0.60)
     - 54,062
     - +20.6
     - +10.6
     - 1,375
   * - c14
     - c10, and placement density 0.80
     - 54,578
     - +18.9
     - +12.8
     - 1,892
   * - c15
     - c13, and the price of area against speed at 0.6
     - 55,905
     - +15.7
     - +11.8
     - 1,617

The crosstalk repair found nothing in the slice, which holds no block. Without
the trial repairs of placement (c10), the slew repair inserted 3,313 buffers
in 1,645 nets, against the 7,508 that the trial repairs had kept, and the
setup repair behind the clock tree went from -166 ps to +11.6 ps in its
buffering round. The slice's port buffers do pay: without them (c12) the
routes crowded at the spine edge and hold closed only to +2 ps. A denser
placement (c13) shortened the wake and select nets and saved 870 cells.

In c13 the 54,062 cells are 44,260 of synthesized logic, 1,119 gates that
setup repair rebuilt, 883 port buffers, 2,503 slew buffers, 3,684 setup
buffers and 1,375 hold buffers, with the clock tree. The synthesized logic
alone leaves 8,740 cells for the rest under 53,000.

Run t17 and c13 also measured the slack on each side of the slice ports,
which set the new split of the port budgets (doc/spec.rst, Slice ports). A
first split also moved 60 and 90 ps of the dispatch and completion inputs to
the top, whose side of those hops ran over 850 ps. In the first
``make signoff`` of the new flow (c16) that cost the slice its margin:

.. list-table::
   :header-rows: 1

   * - Run
     - Split of the inputs
     - Hold cells
     - Placed cells
     - Setup
     - Hold (FF)
   * - c16
     - ``dsp_`` 910 ps, ``done_in_`` 940 ps
     - largest only
     - 55,865
     - +5.9
     - +2.5
   * - c17
     - ``dsp_`` 910 ps, ``done_in_`` 940 ps
     - all four sizes
     - 56,057
     - +17.6
     - +2.5
   * - c18
     - 850 ps, as in 1.0
     - largest only
     - 54,018
     - +20.1
     - +10.5

Setup repair behind the clock tree started from -327 ps in c16, against
-166 ps in c13. The run was stopped, the inputs went back to 850 ps, and only
the outputs' hops moved to the slice.

The layouts of the new flow (c19, t21)
--------------------------------------

One ``make signoff`` in a clean clone of commit efbb89c, with ``build/`` a
link to an empty folder and ``SIGNOFF_RECORD=1``, built the slice (run c19)
and the top (run t21, with the views of c19). ``make cell-account`` then
counted both levels, and the release 1.0 layouts (c07 and t13) the same way.
Placed cells by class at each stage:

.. list-table::
   :header-rows: 1

   * - Top, class
     - 3_place
     - 4_cts
     - 5_1_grt
     - 6_final
     - 6_final in t13
   * - synthesis logic
     - 11,000
     - 10,872
     - 10,692
     - 10,692
     - 10,817
   * - lockup latches and tie cells
     - 47
     - 47
     - 47
     - 47
     - 47
   * - port buffers
     - 0
     - 0
     - 0
     - 0
     - 819
   * - design repair
     - 6,162
     - 2,717
     - 1,848
     - 1,848
     - 22,047
   * - setup repair
     -
     - 7,534
     - 8,645
     - 8,645
     - 1,294
   * - clock tree
     -
     - 229
     - 229
     - 229
     - 268
   * - hold repair
     -
     - 1
     - 3,345
     - 3,362
     - 2,823
   * - **placed**
     - **17,209**
     - **21,400**
     - **24,806**
     - **24,823**
     - **38,115**

.. list-table::
   :header-rows: 1

   * - Slice, class
     - 3_place
     - 4_cts
     - 5_1_grt
     - 6_final
     - 6_final in c07
   * - synthesis logic
     - 45,197
     - 44,853
     - 44,663
     - 44,663
     - 44,222
   * - port buffers and tie cells
     - 932
     - 881
     - 878
     - 878
     - 839
   * - design repair
     - 3,088
     - 2,488
     - 2,277
     - 2,277
     - 6,556
   * - setup repair
     -
     - 4,050
     - 5,723
     - 5,723
     - 2,293
   * - clock tree
     -
     - 261
     - 261
     - 261
     - 268
   * - hold repair
     -
     -
     - 1,547
     - 1,547
     - 2,557
   * - **placed**
     - **49,217**
     - **52,533**
     - **55,349**
     - **55,349**
     - **56,735**

The top's own cells went from 38,115 to 24,823 (35% fewer) and its cell area
from 4,301.0 to 2,954.8 um2. The repairs now spend 8,645 buffers on setup
where 1.0 spent 22,047 on edges and 1,294 on setup. The slice went from
56,735 to 55,349. Its synthesized logic alone is 44,663 cells, 84% of the
53,000 target, and repair of the single-cycle loop (setup repair from
-158 ps behind the clock tree) takes most of the rest.

The slice's hold repair may take HB4xp67 and the plain buffers: c19 has
1,547 hold cells, 537 HB4xp67, 849 BUFx2 and 161 BUFx4. With the two largest
hold buffers alone (c20) the slice's hold area grew from 133.1 to 139.3 um2,
so the slice keeps the plain buffers. The thin cells' pins were the router's
risk, as at the top: c19's detailed routing (rebuilt unchanged at ca254cb, log ``5_2_route.log``)
reported no pin without an access point and ended with 0 violations, from
18,781 after its first pass, and sign-off's routing and DRC groups passed.

Slice c19 came out 1,331 cells above c18, which differs from it only in the
relaxed output budgets and the synthesis that follows from them. Placement
and repair move by about that much between runs with small changes, so the
trial runs above rank changes of a few hundred cells only loosely.

Missed targets
--------------

``scripts/check_targets.py`` on the final DEFs of c19 and t21:

.. code-block:: text

   slvt_share_pct_slice 6.38 25.0 PASS
   slvt_share_pct_top 4.4 25.0 PASS
   slvt_share_pct 6.28 25.0 PASS
   hold_buffer_area_pct_slice 1.84 8.0 PASS
   hold_buffer_area_pct_top 10.28 8.0 FAIL
   hold_buffer_area_pct 2.26 8.0 PASS
   placed_cells_slice 55349 53000 FAIL
   placed_cells_top 24823 24000 FAIL
   channel_um 5.472 10.0 PASS

- The top's hold buffers are now 10.28% of its own cell area (3,362 cells,
  303.7 of 2,954.8 um2), against 4.56% in 1.0 and the specification's 8%.
  The area they are measured against fell by a third, and the hold repair
  with the largest hold buffer alone took plain buffers for 2,117 of its
  3,362 cells. On the same global routes of t21, all four hold buffers gave
  8.91%, and the two largest alone, with the plain buffers barred, 8.09%
  (run t22; in the slice, run c20, no change) but broke setup in the
  functional mode by 190 ps, because the
  shift mode's session put large cells on the event counters' paths, which
  it does not time for setup. The cause of most hold cells is clock
  placement: 370 dispatch input registers capture about 100 ps after the
  register that the input delays count from (skew and the 5% derates), and
  in shift mode the fabric clock mux's branch reaches the AHB registers about
  120 ps after the core branch reaches the registers that precede them on
  the chains.
- The top's 24,823 placed cells miss 24,000 by 823. Three attempts at the bus
  trees (t16, t18, t20) and a lower price of area against speed (t19) gave more cells, not fewer.
- The slice's 55,349 miss 53,000 by 2,349. Six attempts are listed above; the
  best trial run (c13, 54,062) still missed by 1,062.

These stood in ``signoff/pending`` with their figures. The top's hold share
was then met in t23 (next section).

The top's hold buffers and ports (t23)
--------------------------------------

Every hold end under the 10 ps margin was listed on t21's global routes
before hold repair (5_1_grt_setup.odb), with its start, its end and the
clock mux that each register hangs from, one session per mode.

- Functional mode: 515 ends, 30 ns of slack short in all. 370 are the
  dispatch lane registers, fed straight from the ``disp_`` inputs, at -74 ps
  (SS) and -43 to -49 ps (FF). The rest are the AHB write data and address
  registers (33 ends, -46 ps), the load pipe's report registers (17 ends) and
  registers behind the slices' outputs (-8 to -13 ps).
- Shift mode: 657 ends, 63 ns short. The same 370 lane registers at -143 ps
  (SS) and -78 ps (FF), since a scan flop's D input keeps its hold check with
  scan_en held at 1, and the AHB and event counter paths between the fabric
  and core branches, which share phase 0 in this mode (-8 to -58 ps).

On one lane register at FF the input delay counts from a register at 349.8 ps
(early), and the lane register is clocked at 378.8 ps (late). Without the
derates the lane register is clocked 7 ps before that reference, so the
whole gap is the 5% derates on about 365 ps of tree, which only a shorter
tree would narrow. In shift mode each clock path also runs through the phase
register (DFFHQNx1) and an inverter of a third of the unit drive (INVxp33),
which drives four muxes with an 83 ps edge at FF. That adds about 100 ps of
late and 78 ps of early arrival ahead of the muxes. Two statements of the
section above were corrected by this reading: the lane registers are not
clocked late, the derates make the gap; and on the traced path the fabric
branch reaches its registers before the core branch, not after.

The repair then used BUFx2 for 1,338 and BUFx4 for 762 of its 3,345 cells.
At FF, one into the next, BUFx2 gives 11 ps for 0.0729 um2 and BUFx4 16 ps
for 0.1021 um2, while HB4xp67 gives 37 ps for 0.1021 um2. Hold sessions on
t21's global routes, with the hold cells and area that they inserted and the
functional setup after both sessions (the shift session runs second):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from t21
     - Hold cells
     - Hold area (um2)
     - Functional setup
   * - t21
     - as built
     - 3,345
     - 302.4
     - +17.4
   * - h1
     - HB4xp67 alone, plain buffers and inverters barred
     - 2,399
     - 244.8
     - -127.7
   * - h2
     - HB3xp67 and HB4xp67 alone
     - 2,643
     - 233.4
     - -190.3
   * - h3
     - h1, and a bound on the shift session (below)
     - 2,435
     - 248.5
     - +17.4
   * - h4
     - h2 with the bound
     - 2,663
     - 235.1
     - +17.6
   * - h5
     - h3 with a margin of 5 ps
     - 2,409
     - 245.8
     - +17.6
   * - h6
     - all four hold buffers alone, with the bound
     - 3,726
     - 259.0
     - +17.6
   * - h7
     - HB2xp67 to HB4xp67 alone, with the bound
     - 3,170
     - 247.1
     - +17.6
   * - h8
     - h4, phase registers DFFHQNx3 and their inverters INVx4
     - 2,498
     - 220.0
     - +17.5
   * - h10
     - h3 with the phase drivers of h8
     - 2,024
     - 206.5
     - +17.3
   * - h12
     - h10 with DFFHQNx2 phase registers
     - 2,028
     - 206.9
     - +17.3

h1 and h2 broke functional setup because the shift session times the event
counters' paths from the AHB request registers against 5 ns: it put hold
buffers on them, and on gates that functional paths share, up to -127.7 ps
against the one-period bound of the functional constraints. The bound
(``flow/iq_top/shift_hold_guard.sdc``, read by the shift session alone) holds
every path between registers to the functional period less its uncertainty,
and kept functional setup where the first session left it. Margins of 5 ps on h8
(h9 in the shift session, 2,501 cells; h11 in both, 2,467) changed little. The phase drivers
removed about 400 cells, most of them the third hold buffer of each lane
register in shift mode.

In h10 the lane registers took two HB4xp67 each (348 of 390), and the
largest other classes were the issue outputs (about 325 cells), the issue and
relay registers behind the slices' outputs (about 300) and the latency table
(71). These are all the timing of ports and block pins against the mean
clock arrival, which the derates widen.

A sign-off run of the electrical group on t21 (``--only electrical``) failed
``port_buffers``: 24 ports met logic, a register or a slice pin with no buffer
or pad between, since ``DONT_BUFFER_PORTS`` left every port unbuffered and
the repairs had put a buffer or inverter on the others. Counted the same way,
inverters pass as buffers there.

t23 (commit 7c30d5a, slice views of c19) takes h12's settings into the flow:
the phase drivers are sized at the floorplan, both hold sessions insert
HB4xp67 alone, the shift session reads the bound, and after hold repair each
port that still meets no buffer or inverter gets a BUFx4 beside its pin (91
ports, ``flow/iq_top/port_buffers.tcl``, which stops the run if one is left).
From the floorplan onwards:

.. code-block:: text

   hold cells by master: BUFx4_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 HB4xp67_ASAP7_75t_R 1325   (functional)
   hold cells by master: BUFx4_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 2 HB4xp67_ASAP7_75t_R 1925   (both)
   ECO of iq_top: nothing to repair
   func   slow  setup            79.6
   func   fast  hold             12.3
   shift  fast  hold             12.3

   hold_buffer_area_pct_top 6.94 8.0 PASS
   placed_cells_top 24294 24000 FAIL
   slvt_share_pct_top 13.86 25.0 PASS

The top's hold share went from 10.28% to 6.94% and its placed cells from
24,823 to 24,294, with 91 port buffers among them. The SLVT share rose from
4.4% to 13.86%: the power recovery on global routes of t21 gave back 1,921
buffers and swapped cells to slower thresholds, while in t23 its first step
was taken back and it changed nothing, so the 3,367 SLVT cells of the setup
repair behind the tree stayed.

A sign-off run of the electrical and slack groups on t23 passed
``port_buffers`` and slack (setup +71.4 ps, hold +12.1 ps), and failed slew
at SS in both modes: 39 pins of one scan enable branch, a BUFx2 with 38
loads, at 385 ps against 320. Case analysis holds scan_en in both modes, and
on global routes the flow's timer read that branch at 77 ps with it and at
462 ps without it, so no repair after the placement had seen it. t24 (commit
7eeb667) frees scan_en and scan_mode for one more slew repair
on global routes, after the port buffers (24 slew and 1 capacitance
violations found, 11 buffers inserted, 17 cells resized):

.. code-block:: text

   func   slow  setup            77.9
   func   fast  hold             12.2
   shift  fast  hold              6.5  ->  12.2 (ECO stage, one end)

   hold_buffer_area_pct_top 6.93 8.0 PASS
   placed_cells_top 24306 24000 FAIL
   slvt_share_pct_top 13.89 25.0 PASS

A sign-off run of the electrical, slack and clocks groups on t24 passed all
three (setup +77.5 ps, hold +12.0 ps).
