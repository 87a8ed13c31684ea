Runs
====

Every run of the flow or of a sign-off group that decided something gets a row
here and, where it changed the plan, a short record beside this file. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 40 ps setup uncertainty and 5%
derates, in ps. "GPL" is global placement before any repair. Hold, overflow
and DRC are given once a run reaches the stage that measures them.

Release 1.0 is commit 6b5c66d on the layouts of c07 and t13
(:doc:`release_1_0`), and release 1.1 is commit 7436b86 on the layouts of c19
and t24 (:doc:`release_1_1`); a checkout of either commit rebuilds its
layouts. The 1.1 hand-off was collected at 14e6729 on those layouts, whose
top timing model has its input checks filled from the timer.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit of inputs
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Notes
   * - s01
     - slice
     - ea7da61 (RTL at 32 entries)
     - synthesis, GPL
     - -350.9
     - -1,021,870
     - not run
     - not read
     - not run
     - not read
     - 54,841 cells, 5,147 flops; loop -323.9 (:doc:`entries`)
   * - s02
     - slice
     - ea7da61
     - synthesis, GPL
     - -323.2
     - -639,303
     - not run
     - not read
     - not run
     - not read
     - 24 entries; 38,855 cells; loop -285.9; SLVT 0.3%
   * - s03
     - slice
     - 45bddc5
     - synthesis, GPL
     - -271.7
     - -548,513
     - not run
     - not read
     - not run
     - 5,839 placed
     - 24 entries; 36,508 cells, 3,879 flops; die 72.9 x 145.8 um; loop -193.9; SLVT 11.1% (:doc:`slice_first_placement`)
   * - s03r
     - slice
     - 45bddc5
     - GPL, then timing repair
     - -208.2
     - -491,973
     - not run
     - not read
     - not run
     - not read
     - diagnostic only; SLVT 17.6%
   * - s04
     - slice
     - ea7da61 plus the dispatch register
     - GPL, detailed placement
     - -179.9
     - -191,407
     - not run
     - not read
     - not run
     - not read
     - 37,488 cells; loop -140.3; SLVT 10.3% (:doc:`slice_timing_closure`)
   * - s04b
     - slice
     - s04 plus the producer-index wakeup
     - GPL, detailed placement
     - -287.7
     - -334,236
     - not run
     - not read
     - not run
     - not read
     - 45,415 cells; loop -152.1; verdicts still at 850 ps
   * - s04c
     - slice
     - s04b with verdicts on a 600 ps hop
     - GPL, detailed placement
     - -28.1
     - -4,178
     - not run
     - not read
     - not run
     - not read
     - 46,021 cells; loop +14.3; SLVT 11.1%
   * - s04d
     - slice
     - s04c with the pick's miss check after the winner's vector
     - GPL, detailed placement
     - +47.9
     - 0
     - not run
     - not read
     - not run
     - not read
     - 45,131 cells; loop +71.8; SLVT 8.3%
   * - s05
     - slice
     - 90052c6
     - GPL, detailed placement
     - +46.6
     - 0
     - not run
     - not read
     - not run
     - not read
     - 45,131 cells; pins on the east edge; die 79.65 x 159.3 um; loop +98.4; SLVT 8.0%; 57.0% utilization
   * - t01
     - top
     - 0cdd4ee
     - synthesis
     - met by estimate
     - 0
     - not run
     - none
     - not run
     - not read
     - 11,339 cells, 2,518 flops, slices as black boxes
   * - t02
     - top
     - 45bddc5
     - floorplan, GPL
     - +137.0
     - 0
     - -561.6 (ideal clocks)
     - 0.0995 (placement density)
     - not run
     - 2,008 (cells of the top)
     - on a stand-in slice abstract of 62.1 x 124.2 um (:doc:`top_standin_floorplan`)
   * - c03
     - slice
     - 2a9e64b
     - sign-off, both workloads
     - +36.4
     - 0
     - +9.3 (FF)
     - 0 short of real tracks
     - 0
     - 7,371.6
     - 57,916 cells; IR 0.422% virus, 0.210% shift (:doc:`slice_back_end`)
   * - c04
     - slice
     - 2020868
     - sign-off, both workloads
     - +38.9
     - 0
     - +9.0 (FF)
     - 70 edges over the derated capacity, none short of real tracks
     - 0
     - 7,256.3
     - 56,172 cells; IR 0.349% virus, 0.177% shift; hold buffers 2.76%; all checks but the record pass
   * - t03
     - top
     - c3ad900 with slice views of c03
     - route, GDS, partial sign-off
     - 0.0 (a lockup latch borrowing 54 ps)
     - 0
     - +11.2 (FF)
     - none
     - 0
     - 4,804.8 (cells of the top)
     - die 202.0 x 666.4 um; channels at most 5.47 um; 70 slew misses at the slices' issue outputs (:doc:`top_back_end`)

   * - c05
     - slice
     - e7af641
     - whole sign-off, both workloads
     - +30.5
     - 0
     - +7.1 (FF)
     - none short of real tracks
     - 0
     - 7,258.6
     - SIGNOFF PASS for the virus and for shift; 56,596 placed cells; IR 0.409% virus, 0.221% shift (:doc:`first_signoff`)
   * - t04
     - top
     - e7af641
     - whole sign-off, both workloads
     - +62.6
     - 0
     - +11.5 (FF)
     - none
     - 0
     - 4,659.6 (cells of the top)
     - SIGNOFF PASS for the virus (rerun) and for shift; the first virus run failed equiv and rtl on the first slice's scan inputs; IR 1.034% virus, 0.533% shift (:doc:`first_signoff`)

   * - c06
     - slice
     - 22d55fc
     - whole sign-off, both workloads
     - +12.8
     - 0
     - +7.3 (FF)
     - none short of real tracks
     - 0
     - 7,301.5
     - SIGNOFF PASS for the virus and for shift; destination valid bit; 45,344 cells after synthesis, 56,726 placed; IR 0.323% virus, 0.173% shift
   * - t05
     - top
     - 22d55fc with slice views of c06
     - route, partial sign-off
     - -289.4 at global route
     - -1,746.6
     - +11.8 (global route)
     - none
     - 0
     - 4,575.6 (cells of the top)
     - sign-off slack failed 1 of 36 items; 5,517 hold buffers, 9.87% of the top (:doc:`top_clock_rework`)
   * - t06
     - top
     - t05 with gates moved and branches balanced behind the muxes
     - global route
     - -7.1
     - not read
     - +10.7
     - not read
     - not run
     - not read
     - 5,174 hold buffers inserted over four repairs (:doc:`top_clock_rework`)
   * - t07
     - top
     - t06 with hold repaired on global routes only
     - route, targets
     - +9.8 at global route
     - 0
     - +11.3
     - none
     - 0
     - 4,740.9 (cells of the top)
     - 4,899 hold buffers, 9.21% of the top (:doc:`top_clock_rework`)
   * - t08
     - top
     - t06 with a tree skew bound of 10 ps
     - global route
     - -0.1
     - not read
     - +11.9
     - not read
     - not run
     - not read
     - dropped: 6,823 hold buffers inserted
   * - t09
     - top
     - t07 with the dispatch registers one tree level earlier
     - global route
     - -23.2
     - not read
     - +12.6
     - not read
     - not run
     - not read
     - dropped: 6,021 hold buffers inserted
   * - t10
     - top
     - a184720 (t07 from the committed scripts)
     - route, partial sign-off
     - +9.8 at global route
     - 0
     - +11.3
     - none
     - 0
     - 4,740.9 (cells of the top)
     - sign-off placement failed: lockup latch box overlapping the clock source box (:doc:`top_clock_rework`)

   * - t11
     - top
     - 2951d65 (the scripts of e274dc7)
     - whole sign-off, both workloads
     - +30.7
     - 0
     - +11.8 (FF)
     - none
     - 0 (virus run)
     - 4,678.7 (cells of the top)
     - virus run SIGNOFF FAIL on gatesim and on routing, whose tile 17 was killed (exit -9) with four sign-off runs on the machine; the shift run unfinished when written; gatesim: the bench expected scan_phase to toggle at a capture edge after a burst; corrected in 11d64d3, after which gatesim alone passed for both workloads; IR 1.00% virus; hold buffers 8.76% of the top (:doc:`top_clock_rework`)

   * - t12
     - top
     - t11 from its clock tree, with the hold repair of flow/iq_top/hold.tcl
     - route, sign-off timing groups, targets
     - +45.7
     - 0
     - +11.6 (FF)
     - none
     - 0 (router)
     - 4,406.4 (cells of the top)
     - hold repaired with the library's hold buffers after a setup-only repair on global routes; 3,717 hold cells, 5.75% of the top (was 8.76%); every target passes (:doc:`top_hold_cells`)

   * - t11m
     - top
     - layout of t11, configuration of a7ee00b
     - sign-off groups routing, drc, lvs, ir, gatesim and mutants
     - not run
     - not run
     - not run
     - not run
     - 0
     - not read
     - all six groups passed, the routing check with it (killed for memory in t11); peak 21.4 GB, 5,062 s (:doc:`signoff_memory`)

   * - c07
     - slice
     - ae7811b
     - whole sign-off, both workloads, in one make signoff
     - +12.8
     - 0
     - +11.6 (FF)
     - none
     - 0
     - 7,302.3
     - SIGNOFF PASS for the virus and for shift; ECO stage added 9 hold buffers; 56,735 placed cells; IR 0.323% virus, 0.173% shift (:doc:`closing_signoff`)
   * - t13
     - top
     - ae7811b with the slice views of c07
     - whole sign-off, both workloads, in one make signoff
     - +53.0
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 4,301.0 (cells of the top)
     - SIGNOFF PASS for the virus and for shift; own checks 16 of 16; hold cells 4.56% of the top; 38,115 placed cells; IR 0.914% virus, 0.538% shift; flat setup +14.8, hold +10.6 (:doc:`closing_signoff`)
   * - c07w, t13w
     - both
     - 29edeba on the layouts of c07 and t13
     - sign-off groups power and ir with the virus window
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - IR in the stretch where every slice picks every cycle: slice 0.325%, top 0.983% (:doc:`closing_signoff`)
   * - 1.0
     - both
     - 6b5c66d on the layouts of c07 and t13 (slice runs at 4897925, same slice inputs)
     - sign-off ``--release``, both workloads at both levels
     - +12.8 slice, +53.0 top
     - 0
     - +11.6 slice, +9.3 top (FF)
     - not read
     - 0
     - 7,302.3 and 4,301.0
     - SIGNOFF PASS in all four release runs; own checks 10 of 10 at 6b5c66d; top mutants 29 of 30 and 18 of 20; IR virus (window) slice 0.325%, top 0.983% (:doc:`release_1_0`)

   * - c08
     - slice
     - dd5f9a3 with trial settings
     - global route, hold repaired
     - +8.5
     - 0
     - +12.8 (FF)
     - none over the tracks
     - not run
     - 7,301.5
     - crosstalk repair off: 56,724 placed cells, as c07 (:doc:`area_recovery`)
   * - c09
     - slice
     - dd5f9a3 with trial settings
     - global route, hold repaired
     - -1.1
     - -1.1
     - +12.5 (FF)
     - none over the tracks
     - not run
     - 7,228.9
     - hold once on global routes with the hold buffers: 55,713 cells, 1,869 hold cells
   * - c10
     - slice
     - dd5f9a3 with trial settings
     - global route, hold repaired
     - +19.3
     - 0
     - +11.7 (FF)
     - none over the tracks
     - not run
     - 7,197.4
     - placement keeps no trial repairs: 54,932 cells
   * - c11
     - slice
     - dd5f9a3 with trial settings
     - global route, hold repaired
     - +19.3
     - 0
     - +11.6 (FF)
     - none over the tracks
     - not run
     - 7,191.2
     - slack spent on area: 55,611 cells
   * - c12
     - slice
     - dd5f9a3 with trial settings
     - global route, hold repaired
     - -2.8
     - -2.8
     - +2.0 (FF)
     - crowded at the spine edge
     - not run
     - 7,155.4
     - no port buffers: 54,986 cells
   * - c13
     - slice
     - dd5f9a3 with trial settings
     - global route, hold repaired
     - +20.6
     - 0
     - +10.6 (FF)
     - none over the tracks
     - not run
     - 7,143.2
     - density 0.70: 54,062 cells, 1,375 hold cells; port slacks for the new split
   * - c14
     - slice
     - dd5f9a3 with trial settings
     - global route, hold repaired
     - +18.9
     - 0
     - +12.8 (FF)
     - none over the tracks
     - not run
     - 7,157.7
     - density 0.80: 54,578 cells
   * - c15
     - slice
     - dd5f9a3 with trial settings
     - global route, hold repaired
     - +15.7
     - 0
     - +11.8 (FF)
     - none over the tracks
     - not run
     - 7,239.6
     - density 0.70 and a price of area against speed of 0.6: 55,905 cells
   * - t14
     - top
     - dd5f9a3 with trial settings, slice views of c07
     - global route, hold repaired
     - -45.2
     - -80.0
     - +10.8
     - none over the tracks
     - not run
     - not read
     - crosstalk repair off: 26,855 placed cells (:doc:`area_recovery`)
   * - t15
     - top
     - dd5f9a3 with trial settings, slice views of c07
     - global route, hold repaired
     - +60.0
     - 0
     - +11.2
     - none over the tracks
     - not run
     - not read
     - placement keeps no trial repairs: 25,810 cells
   * - t16
     - top
     - dd5f9a3 with trial settings, slice views of c07
     - global route, hold repaired
     - -36.4
     - -45.2
     - +11.0
     - none over the tracks
     - not run
     - not read
     - long wires cut at placement: 26,173 cells
   * - t17
     - top
     - dd5f9a3 with trial settings, slice views of c07
     - global route, hold repaired
     - +2.1
     - 0
     - +10.8
     - none over the tracks
     - not run
     - not read
     - no port buffers: 25,029 cells, 3,691 hold cells; port slacks for the new split
   * - t18
     - top
     - dd5f9a3 with trial settings, slice views of c07
     - global route, hold repaired
     - +33.3
     - 0
     - +10.7
     - none over the tracks
     - not run
     - not read
     - dispatch registers at the middle of the spine: 26,582 cells
   * - t19
     - top
     - dd5f9a3 with trial settings, slice views of c07
     - global route, hold repaired
     - +37.1
     - 0
     - +10.2
     - none over the tracks
     - not run
     - not read
     - t18 with a price of area against speed of 0.6: 26,568 cells
   * - t20
     - top
     - dd5f9a3 with trial settings, slice views of c07
     - global route, hold repaired
     - -130.5
     - -2,410.5
     - +11.4
     - none over the tracks
     - not run
     - not read
     - one planned repeater a slice row on 798 bus nets: 27,414 cells

   * - c16
     - slice
     - 1be689a, in a make signoff that was stopped
     - global route, hold repaired
     - +5.9
     - 0
     - +2.5 (FF)
     - none over the tracks
     - not run
     - 7,261.5
     - dispatch and completion inputs at 910 and 940 ps, hold with the largest hold buffer: 55,865 cells; the run was stopped (:doc:`area_recovery`)
   * - c17
     - slice
     - 1be689a with all four hold buffers
     - global route, hold repaired
     - +17.6
     - 0
     - +2.5 (FF)
     - none over the tracks
     - not run
     - 7,245.4
     - 56,057 cells
   * - c18
     - slice
     - 1be689a with the 1.0 split
     - global route, hold repaired
     - +20.1
     - 0
     - +10.5 (FF)
     - none over the tracks
     - not run
     - 7,162.7
     - 54,018 cells, 1,331 hold cells: the inputs' split was taken back

   * - c20
     - slice
     - f201454 with the two largest hold buffers alone
     - global route, hold repaired
     - +17.5
     - 0
     - +9.4 (FF)
     - none over the tracks
     - not run
     - 7,223.0
     - 55,347 cells, as c19; hold area 139.3 um2 against 133.1 (:doc:`area_recovery`)
   * - t22
     - top
     - f201454 with the two largest hold buffers alone, slice views of c19
     - global route, hold repaired
     - -190.3
     - not read
     - +10.5
     - none over the tracks
     - not run
     - not read
     - 24,104 cells; hold 8.09% of the top's area, but the shift session's cells broke functional setup on the event counters
   * - c19
     - slice
     - efbb89c, in a make signoff
     - GDS, ECO, sign-off
     - +28.7
     - 0
     - +10.3
     - none over the tracks
     - sign-off's sample passed
     - not read
     - 55,349 cells; SIGNOFF PASS for both workloads in a make signoff at efbb89c that stopped before the top's runs, and again, rebuilt unchanged, in the 1.1 record run at 7eeb667 (:doc:`area_recovery`, :doc:`record_1_1`)
   * - t21
     - top
     - efbb89c, slice views of c19
     - GDS, ECO
     - +45.1
     - 0
     - +13.6
     - none over the tracks
     - not run
     - 2,954.8
     - 24,823 cells; hold buffers 10.28% of the top's area; sign-off's electrical group failed 24 ports with no buffer
   * - h1 to h12
     - top
     - t21's global routes, before hold repair
     - hold repaired on global routes
     - -190.3 to +17.6
     - not read
     - +10.1 to +12.2
     - not read
     - not run
     - not read
     - hold sessions with other cells, a setup bound in the shift session and stronger phase drivers: 2,024 to 3,726 hold cells against 3,345 (:doc:`area_recovery`)
   * - t23
     - top
     - 7c30d5a, slice views of c19
     - GDS, ECO
     - +79.6
     - 0
     - +12.3
     - 41 edges over the adjusted capacity, none over the tracks
     - not run
     - not read
     - 24,294 cells; 1,929 hold buffers, 6.94% of the top's area; 91 port buffers; the ECO stage found nothing to repair; sign-off's electrical group failed slew on a scan enable branch (385 ps at SS)
   * - t24
     - top
     - 7eeb667, slice views of c19
     - GDS, ECO
     - +77.9
     - 0
     - +12.2
     - not read
     - not run
     - not read
     - 24,306 cells; scan enable and mode trees repaired again on global routes; rebuilt unchanged by the 1.1 record run at 7eeb667, SIGNOFF PASS for both workloads, virus power 90.7 mW (:doc:`area_recovery`, :doc:`record_1_1`)
   * - t25
     - top
     - c8242d3 with ``TOP_PORT_BUFFER_REACH_UM = 10``, from t24's hold stage, slice views of c19
     - GDS, ECO
     - +56.9
     - 0
     - +12.1
     - not read
     - not run
     - not read
     - trial, not released: 24,592 cells; a buffer at each input pin more than 10 um from what it meets, 378 ports buffered (t24: 91); the top's timing model then matched the layout at every corner (``make handoff-views-check``), where t24's missed on 63 inputs; the worst setup path moved to slice 7 into ``u_issue.iss_vec``; sign-off's slack, electrical and clocks groups alone passed (setup +42.9, hold +12.0) (:doc:`release_1_1`)
   * - 1.1
     - both
     - 7436b86 (layouts c19 and t24, rebuilt by the release run)
     - ``SIGNOFF_RELEASE=1 make signoff``: layouts, sign-off ``--release`` for both workloads at both levels, own checks
     - +28.7 slice, +77.5 top, +43.2 flat
     - 0
     - +10.3 slice, +12.0 top, +10.1 flat
     - not read
     - 0
     - not read
     - SIGNOFF PASS in all four release runs, their figures equal to the record run's; own checks all pass but the two placed-cell targets (55,349 and 24,306); virus power 90.7 mW; 199 minutes, peak 23.9 GB; ``make handoff`` fails its model comparison on 63 inputs (:doc:`release_1_1`)
   * - 1.1 hand-off
     - both
     - 14e6729 on the release run's layouts c19 and t24
     - ``make handoff``: the top's views, its timing model with check tables filled from the timer, the views check, the collection
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - HANDOFF PASS, 26 views; the top's model within the tolerance at every corner at 0/0/4, 30/30/20, 60/60/10, 100/140/40 and 200/200/40; no layout rebuilt (:doc:`release_1_1`, Hand-off at 14e6729)
   * - t26
     - top
     - 9c02e20 and c460c72 with an uncommitted first form of the constraints of 705f24f, slice views of c19
     - GDS, ECO
     - -542.8 (global routes)
     - -11,641
     - +5.9
     - not read
     - not run
     - not read
     - trial of the crossing, fabric mux and scan timing repairs: ``scan_mode`` counted from the registers' mean clock arrival missed the clock muxes' gates by up to 521 ps, hold cells on its net answered inferred checks at the AND-OR cells, and ``scan_en`` into the phase register read -401.5 ps in shift (:doc:`top_reset_and_scan`)
   * - t27
     - top
     - 705f24f (layout inputs unchanged to a7eef61), slice views of c19
     - GDS, ECO
     - +124.4
     - 0
     - +12.3
     - not read
     - not run
     - not read
     - 24,920 cells, 2,227 hold cells (7.95% of the top's area); ``scan_mode`` counted from the pin with the AND-OR cells' inferred checks disabled, ``scan_en`` into the phase register +384.8 ps in shift on global routes; trial sign-off groups passed but crossings and clocks, which passed once listed (:doc:`top_reset_and_scan`). Rebuilt unchanged with c19 by one record ``make signoff`` in a clean clone of d7aea66: slice SIGNOFF PASS in both workloads; top SIGNOFF FAIL in both on ``sdc`` alone (``scan_mode``'s window read as negative), 28 groups passed; own checks 13 of 17 (placed cells, and one stale bad input since rebuilt); the ``sdc`` repair of 3a41ae8 passed on this layout in a run of four groups
   * - t28
     - top
     - 10d7be2 and 8f7dfb1 (constraints of 3a41ae8), slice views of c19
     - GDS, ECO, sign-off
     - +77.1
     - 0
     - +11.6
     - not read
     - 0
     - 2,827.5
     - the top rebuilt from 3a41ae8's window for ``scan_mode`` (from the rising edge): 24,742 cells, hold cells 6.98% of the top's area, SLVT 17.01%; ECO added 3 hold buffers. Record ``make signoff`` at 10d7be2: slice SIGNOFF PASS in both workloads, top SIGNOFF FAIL in both on ``sdc`` alone (the sign-off entry's bound of 430 ps against a mean clock arrival 13.7 ps later than t27's at SS), 14 of 17 steps passed (the two top runs failed, and targets failed on the placed cells alone). Record ``make signoff`` at 8f7dfb1 with the entry at 400 to 410 ps rebuilt the same DEF of both levels and passed every level; ``SIGNOFF_RELEASE=1 make signoff`` at b11985f rebuilt them again and passed with the release bars (:doc:`top_reset_and_scan`, Record sign-off of t28)
   * - t29
     - top
     - 4db6a6f with fb9703d's constraints before the hold fix, slice views of c19
     - GDS, ECO, trial sign-off groups
     - +53.5
     - 0
     - +10.9
     - not read
     - not run
     - not read
     - scan enable register and set-reset fabric mux: 25,413 cells, hold cells 11.02% of the top's area; the multicycle path kept hold at the launching edge and the shift hold repair put 1,161 buffers on the scan enable tree; trial sign-off groups passed but ``sdc`` (``scan_mode``'s window at FF) (:doc:`top_fabric_and_scan_enable`)
   * - t30
     - top
     - 4db6a6f, hold against the phase edge before the launch
     - GDS, ECO, trial sign-off groups
     - +77.2
     - 0
     - +10.75
     - not read
     - not run
     - not read
     - 24,650 cells, hold cells 8.55%; about 400 hold buffers on the issue outputs from the layout's pick of the port reference; its netlist failed the four-state and shift-mode checks from unknown state (design review R25)
   * - t31
     - top
     - 295fd92
     - GDS, ECO
     - not read
     - 0
     - not read
     - not read
     - not run
     - not read
     - register cleared in functional mode; hold cells 2,163 + 602 (about 10%)
   * - t32
     - top
     - t31 from global routing, outputs buffered first
     - GDS
     - not read
     - 0
     - not read
     - not read
     - not run
     - not read
     - only 10 outputs buffered (the issue outputs meet an inverter); hold cells as t31; reverted
   * - t33 to t36
     - top
     - a162619 in steps, from the tree or from global routing
     - GDS, ECO
     - not read
     - 0
     - not read
     - not read
     - not run
     - not read
     - earliest-arrival port reference: hold cells 1,834 + 1,350 (t33), 1,834 + 1,132 with the D checks off in shift mode (t35), 1,834 + 579 on propagated clocks (t36, 8.50%, 24,293 cells)
   * - t37
     - top
     - 73c56b9 (layout inputs of a162619), slice views of c19
     - GDS, ECO, trial sign-off groups
     - +51.8
     - 0
     - +2.8
     - not read
     - not run
     - not read
     - hold repairs read their constraints after the wires are estimated: hold cells 1,702 + 77 and 17 in the ECO, 6.43% of the top's area, 23,662 cells (1.1 target of 24,000 met), SLVT 15.51%; trial sign-off groups passed once the reset crossings got a shift-mode entry (:doc:`top_fabric_and_scan_enable`); signed off with the locked top bench at 1645b3a (:doc:`top_signoff_t37`)

Function runs are listed with their figures in the README's target table.
