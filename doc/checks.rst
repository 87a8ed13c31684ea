Leuser-IQ project checks
========================

Sign-off judges timing, power, the layout and the function of both levels, but
it does not measure some targets of the specification, and it does not move
data through the scan chains. These are covered by a script that reads the
layouts and netlists (``scripts/check_targets.py``) and three testbenches that
run in the simulator (``tests/cases/xcheck_tb.sv``,
``tests/cases/shift_tb.sv`` and ``tests/cases/shift_modes_tb.sv``). The make targets are in ``scripts/checks.mk``
and every input is a make variable, with its default at the build path.

A check that cannot run fails. A missing or unreadable file, an unparsed line,
a crash of the script, a time-out of the simulator or a missing result line
gives FAIL, never PASS or zero.


Targets
-------

``make check-targets`` copies its inputs into ``build/checks/targets`` first,
because the flows may rewrite them during a run. It prints one line per key,
``KEY VALUE LIMIT PASS|FAIL``, with ``-`` for a value that could not be
judged, and it exits with 1 if any line fails. The reasons and the figures
behind each value go to ``detail.txt`` beside the result.

.. list-table::
   :header-rows: 1

   * - Key
     - Reads
     - Limit
   * - ``slvt_share_pct_slice``, ``_top``, and ``slvt_share_pct`` for the whole design
     - slice DEF, top DEF, cell LEF
     - at most 25
   * - ``hold_buffer_area_pct_slice``, ``_top``, and ``hold_buffer_area_pct``
     - slice DEF, top DEF, cell LEF
     - under 8
   * - ``placed_cells_slice``, ``placed_cells_top``
     - slice DEF, top DEF, cell LEF
     - at most 53,000 and 24,000 (release 1.1)
   * - ``channel_um``
     - top DEF, slice LEF
     - at most 10
   * - ``chain_count``, ``chain_balance_pct``, ``scan_flops_off_chain``
     - slice netlist, cell Liberty
     - 8, at most 5, 0
   * - ``slice_phases``, ``lockup_crossings``, ``chain_order``, ``top_flops_off_chain``
     - top netlist, cell Liberty, slice netlist if given
     - 0 each

The rules behind the figures are these.

- Shares and the placed-cell counts take placed standard cells of the level's
  own, without the slice instances in the top. Well taps, fill and decap are left out,
  by their LEF class (``CORE WELLTAP``, ``CORE SPACER``) or their name. SLVT
  cells are those whose name ends in ``_SL``. The whole design counts each
  slice instance in the top DEF once, so it is eight slices plus the top.
- Hold buffers are the cells that the router's hold repair inserts, found by
  instance name (``hold`` and a number). That name was seen on a small trial run
  of ``repair_timing -hold``. Before the clock tree there is no hold repair, so
  a DEF without hold buffers in which one net clocks more than 100 registers
  directly is not judged.
- The channel is the largest vertical gap between a slice and the next slice
  above it whose horizontal extent overlaps its own. The spine between the two
  columns is not a channel. Overlapping slices fail.
- Chain j is traced from ``scan_in[j]`` to ``scan_out[j]`` through the SI and
  QN pins of scan flops and through buffers and inverters, as Liberty defines
  them. A chain that forks, loops or ends anywhere else is broken. Balance is
  (longest - shortest) / longest. Every slice flop must be on a chain.
- At the top, the shift phase of every slice, flop and latch is found by
  evaluating its clock pin in shift mode (``scan_mode`` and ``scan_en`` at 1)
  over the states of the four phase registers (``u_test.shift_phase[k]``).
  Their own next-state logic, followed from 0000 until a state repeats, gives
  the order, and the repeating part must have four states. A clock pin must
  rise at exactly one step of that cycle and stay high for two. Phases are numbered from the phase of
  ``u_slice0``. Slice s must be on phase s mod 4. Every step of a chain from
  phase k to phase k+1 must pass through exactly one ``DLLx1``-type latch on
  phase k, and no other step may change phase. Each chain has three such
  crossings. Chain j must pass chain j of ``u_slice0``, 4, 1, 5, 2, 6, 3 and 7
  in that order. Every top flop must be on a chain except the phase
  registers, the ``scan_phase`` register, the two scan enable registers, the
  fabric mux's release register and the first stages of the reset
  synchronizers.
- The clock evaluation takes a flop's output as unknown, unless the flop's
  asynchronous clear or preset (Liberty's ``ff`` group) is known to be active
  and so decides it. That is how the fabric mux's release register, which
  ``scan_mode`` clears, closes the fabric clock's gate in shift mode.
- The scan enable registers (``u_test.scan_enable`` and
  ``u_test.scan_enable_held``) are taken as 1, which they are from two core
  edges after ``scan_en`` rises, before any period starts. Their own
  next-state logic must give 1 again in every phase state met, or the
  lockup keys are not judged.

The script also writes a chain report (``chain J length L inversions N``),
which the shift simulation reads. At the top, a slice's chain adds its own
length and inversions when the slice's netlist is given.


Four-state simulation
---------------------

``make check-xcheck`` runs ``xcheck_tb`` on the files in ``XCHECK_FILES``, the
RTL file lists by default and the netlists of both levels later, with the kit's
cell models (the LVT and SLVT models are renamed copies of the RVT ones).

Both resets are held low for 16 core cycles with idle inputs. From 8 core
cycles after they fall, every control output is sampled at the falling edge of
its own clock and must be 0 or 1: ``iss_valid``, ``disp_done_valid``, the four
``disp_credit_`` outputs, ``scan_out`` and ``scan_phase`` on the core clock, ``ahb_hreadyout``
and ``ahb_hresp`` on the fabric clock. The run then has 40 idle cycles and 600
cycles of random traffic that keeps to the interface rules (credits, free
tags, a load report four cycles after each load issue, misses and their
fills, single word bus transfers). During the traffic the core reset and then
the fabric reset are each asserted alone for 6 cycles. The run passes only if
it ends with ``XCHECK PASS``, and it also fails if nothing was issued or no bus
transfer completed.


Shift simulation
----------------

``make check-shift-slice`` and ``make check-shift-top`` trace the chains of
the netlist, then run ``shift_slice_tb`` or ``shift_top_tb``. Each chain gets
its own pseudo-random pattern for its length plus 256 shifts. After the first
L shifts of a chain of length L, every bit at its ``scan_out`` must equal the
bit sent L shifts earlier, inverted if the trace counted an odd number of
inversions. So both the length and the inversion are checked, and a chain
that comes out early, late or not at all fails with the delay at which the
pattern was found, if any.

The slice runs with ``scan_en`` at 1 and ``clk`` at 200 MHz. The top runs
with ``scan_mode`` and ``scan_en`` at 1 and the core clock at 800 MHz, so
the phases come from the top's own phase registers. The testbench uses the
top's ports alone, as a tester would. It resets the core in func mode, raises
``scan_mode`` 200 ps after a falling edge of the core clock and ``scan_en``
at the next falling edge, and finds each capture edge of ``scan_in`` (E0 in
the interface specification, section Scan shift) from the toggle of
``scan_phase``. The first E0 of a burst is the third rising edge after
``scan_en`` rises, because the scan enable register must be 1 at two edges
first. It drives ``scan_in`` after E0 and samples ``scan_out``
between E2 and E3. Halfway through the pattern it ends the burst by lowering
``scan_en`` after an E3, waits six core cycles, in which ``scan_phase`` must
not toggle, and starts again, so the pattern must come out unbroken across a
stop and a restart. It fails if ``scan_phase`` is unknown or no E0 is found
within eight core cycles. A lockup latch holds its bit for half
a shift period, so a chain with every latch in place is exactly as long as
its flops. A missing latch lets a bit pass two phases in one period, and the
pattern comes out one shift early.

``check-shift-top`` reads the top's final netlist and the slice's final
netlist. The same target runs on the synthesized top
and the placed slice when ``SHIFT_TOP_NETLIST`` and ``SHIFT_TOP_SLICE`` name
them, without the top's own chain segments, which are stitched at layout.


Shift clocks across mode changes
--------------------------------

``make check-shift-modes`` runs ``shift_modes_tb`` on the RTL top by default.
When ``SHIFT_MODES_TOP`` and ``SHIFT_MODES_SLICE`` name the top's and the
slice's final netlists, it runs on the netlists instead, with the define
``SHIFT_MODES_NETLIST``. Both runs read the kit's cell models, since the clock
muxes are kit cells. ``scripts/signoff.sh`` runs the RTL in step
``shift_modes`` and the final netlists in step ``shift_modes_netlist``.

The testbench drives the core clock pulse by pulse and holds every functional
input idle, as a tester does. It watches ``scan_phase`` and two internal
signals, taken as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - RTL
     - Netlist
   * - slice clocks
     - ``u_test.slice_clk``
     - pin ``clk`` of ``u_slice0`` to ``u_slice7``
   * - registered core reset
     - ``u_test.core_reset``
     - inverted ``QN`` of the register ``u_test.core_reset$_DFF_P_``
   * - slice scan enables
     - pin ``scan_en`` of ``u_slice0`` to ``u_slice7``
     - the same
   * - fabric clock
     - ``u_test.fabric_clk``
     - pin ``Y`` of ``u_test.u_clock_mux_fabric.u_mux``

After a reset in func mode it runs six bursts, each followed by capture
pulses in func mode:

- a load, with every ``scan_in`` at 0, then 3 captures,
- bursts of 4, 3 and 5 periods, with ``scan_in`` at 0x55 or 0xAA, then 1, 3
  and 2 captures,
- a second load, with every ``scan_in`` at 1, then 3 captures,
- a burst of 1 period, then 8 cycles in func mode,
- a 50 ps pulse of ``scan_mode`` with ``clk_fabric`` low, and one with it
  high, each with the core clock stopped low and the phases at rest,
- a burst of 2 periods with ``clk_fabric`` stopped low from before
  ``scan_mode`` rises until after it falls, then a restart of ``clk_fabric``
  from low and 2 captures,
- the same with ``clk_fabric`` stopped high, restarted by a falling edge.

In each burst ``scan_en`` rises before core edge 0 and falls before the edge
after the last E3, so it is 0 at the last two core edges before
``scan_mode`` falls. ``clk_fabric`` runs free at 500 MHz outside the fabric
cases, and ``scan_mode`` then changes half way through its high phase. No
edge of ``clk_fabric`` comes within 400 ps of a change of ``scan_mode``.

A load is as long as the longest chain in the chain report, so it leaves
tester data in every flop of every chain. On the netlists the report comes
from the lockup trace of ``scripts/check_targets.py``, or from
``SHIFT_MODES_CHAINS``. The RTL has no chains (they are stitched at layout),
so its loads are 16 periods. The two loads hold opposite values, so on the
netlists the registered core reset holds 1 at the captures after one of them
and 0 after the other. Before each capture the burst is ended, the core clock
is stopped low and ``scan_mode`` falls, and after it ``scan_mode`` rises
again with the clock low.

The run fails, with ``SHIFT MODES FAIL`` and the first faults, if

- a slice clock does not rise exactly once a period in a burst, or slice k
  does not rise at core edge 2 + 4p + k mod 4 of period p, counted from the
  first edge that samples ``scan_en`` high,
- at a rising edge of a slice clock in a burst, the slice's ``scan_en`` pin
  is not 1 or changed at that core edge or the one before (a change counts
  at the last core edge at or before it), since the shift constraints give
  the scan enable tree two core cycles,
- at a core edge in func mode after the reset, a slice's ``scan_en`` pin is
  not 0 or changed at that edge or the one before,
- a slice clock rises in a burst at one of the first two core edges after a
  change of ``scan_mode``, which the functional constraints' data checks on
  the clock muxes assume,
- a slice clock changes while the core clock does not (at a change of
  ``scan_mode``, for example),
- a slice clock does not follow the core clock in func mode,
- ``scan_phase`` does not toggle exactly once a period in a burst, at E0, or
  is unknown in a burst,
- the fabric clock does not rise exactly once a period in a burst, at E0,
- in func mode, a rising edge of ``clk_fabric`` does not reach the fabric
  clock, or the fabric clock rises without one, and over each fabric case
  the two counts of rising edges differ,
- ``scan_phase`` is not 0 at the end of the reset,
- at a core edge in func mode, ``scan_phase`` does not become 0 although the
  registered core reset was 1 before the edge, or does not toggle although it
  was 0,
- the registered core reset is unknown at a core edge in func mode, which
  means that the chains were not loaded,
- the chain report is missing on a netlist run, or the run times out.

It passes only with the line ``SHIFT MODES PASS``, which also gives the
number of func-mode edges after a burst at which ``scan_phase`` was cleared
and at which it toggled. At most 20 faults of each kind are printed, and a
failed run ends with the first fault of each kind.

.. list-table::
   :header-rows: 1

   * - Input
     - Bursts (periods)
     - Cleared
     - Toggled
     - Run time
   * - RTL
     - 16, 4, 3, 5, 16, 1, 2, 2
     - 0
     - 36
     - seconds

On the final netlists of t37 (the top) and c19 (the slice) the loads are 4931
periods, the run passes with ``scan_phase`` cleared at 7 and toggled at 29
functional edges after a burst, and it takes about a minute.

Failure on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The earlier testbench ran the four short bursts only, held ``scan_in`` at 0
and left the functional inputs open. On the final netlists of release 1.0 it
failed with these lines.

.. code-block:: text

   SHIFT MODES FAIL burst 2: scan_phase toggled 0 times in 5 periods
   SHIFT MODES FAIL burst 3: scan_phase toggled 0 times in 1 periods

The registered core reset is flop 63 of chain 5, behind
``u_load.ver_miss_id[1]``, which has no reset. The second stage of the core
reset synchronizer is flop 83 of the same chain. The chains are 4922 to 4931
flops long, so bursts of 1 to 5 periods shifted unknown values into both.

.. list-table::
   :header-rows: 1

   * - Core edge
     - ``core_reset`` before the edge
     - ``scan_phase``
   * - burst 0, E0 (shift mode)
     - 0, and x after the edge
     - 1 to 0, toggled since ``scan_mode`` masks the clear
   * - capture after burst 0
     - x
     - 1 to 0, because a clear and a toggle agree
   * - burst 1, every E0
     - x
     - toggles
   * - capture after burst 1, edge 0
     - x
     - 1 to 0
   * - capture after burst 1, edge 1
     - x, copied from the second stage at edge 0
     - 0 to x
   * - bursts 2 and 3, every E0
     - x
     - x to x, so no toggle is seen

The design does what the interface specification states in section Scan
shift. The registered core reset is on a chain, and a capture edge may clear
``scan_phase`` instead of toggling it. The phase registers are at rest at
every capture, so their clear has no effect. The fault was in the testbench,
which did not load the chains as a tester does and let a capture read open
inputs. The testbench now loads every chain with known data, holds the inputs
idle and checks the clear against the registered core reset. On the final
netlists the first load (all 0) leaves the second stage at 0 and the core
reset at 0. The first capture edge then toggles ``scan_phase`` and sets the
core reset, and the second capture edge clears ``scan_phase``. After the
second load (all 1) the first capture edge clears it. A clear can therefore
come at either of the first two capture edges, because the synchronizer's
second stage is on a chain as well.

Bad inputs
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Expected
   * - ``shift_modes_good``
     - RTL
     - ``SHIFT MODES PASS``
   * - ``shift_modes_free_running``
     - RTL with the earlier free-running Johnson counter
       (``tests/cases/iq_top_test_free_running.sv``)
     - ``SHIFT MODES FAIL slice 0: rose ... without a core edge``, as slices
       rise when ``scan_mode`` returns to 1 after a capture
   * - ``shift_modes_direct_enable``
     - RTL with the phase start and scan enables of layout t28
       (``tests/cases/iq_top_test_direct_enable.sv``): every scan-enable pin
       on the ``scan_en`` port, and E0 at the first edge that samples it high
     - ``SHIFT MODES FAIL burst 0: slice 0 rose at core edge 0 with scan_en 1,
       last changed at core edge -1``
   * - ``shift_modes_falling_release``
     - RTL with the fabric mux of layout t28
       (``tests/cases/iq_clock_mux_async_falling_release.sv``), released only
       at a falling edge of ``clk_fabric``
     - ``SHIFT MODES FAIL scan_mode pulse with clk_fabric low: 4 rising edges
       of clk_fabric gave 3 of the fabric clock``
   * - ``shift_modes_netlist_good``
     - ``tests/cases/shift_modes_good.v`` with ``chains_good.v``: phase
       registers, scan enable registers, clock muxes, the fabric mux,
       scan_phase and the synchronizer and core reset at the head of chain 0
     - ``SHIFT MODES PASS``
   * - ``shift_modes_clear_in_shift``
     - ``tests/cases/shift_modes_clear_in_shift.v``, the same netlist with
       ``scan_phase`` cleared by the core reset alone, not gated by
       ``scan_mode`` (one line)
     - ``SHIFT MODES FAIL burst 0: scan_phase toggled 3 times in 26 periods``
   * - ``shift_modes_no_report``
     - the good netlist with a chain report that does not exist
     - ``SHIFT MODES FAIL: cannot open``


Chain definitions
-----------------

``make chains-check`` traces the chain definitions from the final netlists
(``scripts/chains.py``) and hands each chain's length and inversion to the
shift testbench, which passes a chain only when the pattern leaves
``scan_out`` exactly that many shifts after it entered. The file format and
the check are described in the integration notes, section Hand-off views.


Timing models against the layout
--------------------------------

``make handoff-views-check`` holds the top's timing model and abstract to the
routed top, and ``make handoff`` runs it. ``make handoff-slice-views-check``
holds the slice's timing model to the routed slice in the same way, at the
same points and tolerance; it is not part of ``make handoff`` and fails on
the 1.1 slice (below, and the integration notes, section Slice model against
the layout). ``make handoff-views-bad-inputs`` shows both comparisons, and the
filling of the top model's check tables, failing on bad views. The method and
the results are in the integration notes, sections Top views against the
layout and Slice model against the layout.


Flat timing
-----------

Each level is signed off alone, and the top sees the slices only through
their timing views. ``make check-flat-timing`` times the whole design flat.
It reads the top's final netlist, links the slice's final netlist into the
eight instances ``u_slice0`` to ``u_slice7``, and reads the top's SPEF and one
copy of the slice's SPEF under each instance (``read_spef -path``). It runs
the script ``scripts/flat_timing.tcl`` in one session for each mode and
corner, with the top's constraints of that mode and the SS or FF libraries of
all three thresholds. Both levels' SPEF files are the hand-off views of the
corner: the slice's from ``make slice-views`` and the top's from
``make handoff-top-views``, each extracted in a session of that corner. The
kit's extraction rules have a single corner, so the corners' files hold the
same parasitics.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF_SS``, ``FLAT_TOP_SPEF_FF``
     - ``6_final.v`` of the top's flow results, ``iq_top_slow.spef`` and
       ``iq_top_fast.spef`` of ``build/flow_top/views``
   * - ``FLAT_SLICE_NETLIST``, ``FLAT_SLICE_SPEF_SS``, ``FLAT_SLICE_SPEF_FF``
     - ``6_final.v``, ``iq_slice_slow.spef`` and ``iq_slice_fast.spef`` of the
       slice's flow results
   * - ``FLAT_SDC_func``, ``FLAT_SDC_shift``
     - ``constraints/iq_top_func.sdc`` and ``constraints/iq_top_shift.sdc``

The inputs are copied into ``build/flat/inputs`` first, and their dates go to
``inputs.txt``, because the two flows rewrite them. Both netlists and SPEFs
must come from the same pair of layouts, since the top's wires end at the
slice pins of the slice that it was routed with.

The port budgets count from the mean clock arrival at the top's own
registers, as in the top's flow and sign-off. Read flat, the mean would also
take in the slice registers, and at FF it then moved the output reference
into ``u_slice0`` and failed hold at ``disp_credit_load[4]`` by 9.7 ps. The
script therefore first reads the constraints on the top alone, with the slices
left empty, writes them out with the chosen reference pins
(``MODE_CORNER.sdc``), and times the flat design against that file.

Each session prints these lines, and the target fails if any of the 20 lines
fails or is missing.

.. list-table::
   :header-rows: 1

   * - Key
     - Limit
   * - ``flat_setup_slack_MODE_CORNER``, ``flat_setup_tns_MODE_CORNER`` (ps)
     - at least 0
   * - ``flat_hold_slack_MODE_CORNER``, ``flat_hold_tns_MODE_CORNER`` (ps)
     - at least 0
   * - ``flat_unannotated_MODE_CORNER``, drivers whose loaded net has no
       parasitics
     - 0

A driver whose net has no load is listed in the log but not counted, because
no path is timed through it. On the top these have been unused carry outputs
of adder cells and buffers that repair left driving nothing. A file that cannot be
read, a link that leaves a cell or a slice out, a missing instance, a report
line that cannot be parsed or an error in the constraints gives
``FLAT FAIL MODE CORNER: reason`` and ``-`` in every result line not yet
judged. Beside the results, ``MODE_CORNER.setup.txt`` and ``.hold.txt`` hold
the worst paths, and ``MODE_CORNER.ends.txt`` the worst endpoint inside the
slices and in the top's own logic, for comparison with each level's sign-off.

``make check-flat-timing-bad`` runs the script on small cases of eight
one-flop slices in a chain (``flat_top.v``, ``flat_block.v``,
``flat_top.spef``, ``flat_block.spef`` and ``flat_case.sdc``). The good case
must pass, and each bad case must fail with the line below.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Seen
   * - ``flat_block_short.spef``
     - net ``qn`` left out of the slice's SPEF
     - ``flat_unannotated_func_SS 8 0 FAIL``
   * - ``flat_top_slice_missing.v``
     - ``u_slice7`` removed from the top
     - ``FLAT FAIL func SS: iq_top has no instance u_slice7``
   * - ``flat_case_tight.sdc``
     - a 60 ps clock
     - ``flat_setup_slack_func_SS -265.985 0 FAIL``
   * - a SPEF that does not exist
     - missing input
     - ``FLAT FAIL func SS: cannot read .../absent.spef``
   * - constraints that do not exist
     - missing mode
     - ``FLAT FAIL func SS: cannot read .../absent.sdc``


Bad inputs
----------

``make check-bad-inputs`` runs every check on small cases in ``tests/cases``
and passes only if each bad case fails with the expected line and each good
case passes. The lines below are what the checks printed.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Seen
   * - ``slvt_heavy.def``
     - half the cells SLVT
     - ``slvt_share_pct_slice 50.0 25.0 FAIL``
   * - ``hold_heavy.def``
     - two large hold buffers
     - ``hold_buffer_area_pct_slice 21.88 8.0 FAIL``
   * - ``slvt_heavy.def`` read for hold
     - no nets, so no way to tell the stage
     - ``hold_buffer_area_pct_slice - 8.0 FAIL``
   * - ``crowded_def.py 53001``, written by the rule
     - one cell over the slice's limit
     - ``placed_cells_slice 53001 53000 FAIL``
   * - ``channel_wide.def``
     - 12 um between slices
     - ``channel_um 12.0 10.0 FAIL``
   * - a DEF that does not exist
     - missing input
     - ``slvt_share_pct_slice - 25.0 FAIL``
   * - ``chains_cut.v``
     - one chain link broken
     - ``chain_count 7 8 FAIL`` and ``scan_flops_off_chain 2 0 FAIL``
   * - ``chains_unbalanced.v``
     - one chain a flop short
     - ``chain_balance_pct 33.33 5.0 FAIL``
   * - ``lockup_missing.v``
     - no latch from slice 4 to slice 1 on chain 5
     - ``lockup_crossings 1 0 FAIL``
   * - ``lockup_fabric_free.v``
     - the fabric mux's release register with its clear tied off, so the
       fabric register on chain 0 has no known clock in shift mode
     - ``lockup_crossings 1 0 FAIL``
   * - ``chain_crossed.v``
     - chains 6 and 7 swapped into slice 4
     - ``chain_order 2 0 FAIL``
   * - ``chains_lockup_late.v``, through ``make chains-check``
     - the lockup latch of chain 6 clocked by the phase that it feeds
     - ``chain 6: defined as 24 flops, 3 lockups; simulation 23 shifts  DIFFERS``
   * - ``slice_phase_wrong.v``
     - slice 6 on phase 1
     - ``slice_phases 1 0 FAIL``
   * - ``top_flop_unchained.v``
     - a top flop off the chains
     - ``top_flops_off_chain 1 0 FAIL``
   * - ``shift_modes_good.v`` with its scan enable register's next state
       taken from phase 3 in place of the request
     - a scan enable register that falls in shift mode
     - ``lockups: scan enable register u_test.scan_enable$_DFF_P_ does not
       hold 1 in shift mode``
   * - ``xcheck_bad_top.sv``
     - a bus response flop with no reset
     - ``XCHECK FAIL 10.370 ns: ahb_hresp = 0000000x``
   * - ``chains_cut.v`` in the slice shift run
     - one chain link broken
     - ``SHIFT FAIL slice chain 5 ... it never comes out``
   * - ``chains_cut.v`` under ``lockup_good.v``
     - one chain link broken in a slice
     - ``SHIFT FAIL top chain 5 ... it never comes out``
   * - ``lockup_missing.v`` in the top shift run
     - a missing lockup latch
     - ``SHIFT FAIL top chain 5 ... it comes out after 23 shifts``
   * - a chain report that does not exist
     - missing input
     - ``SHIFT FAIL: cannot open ...``
   * - ``iq_top_test_free_running.sv`` in place of the RTL's phase registers
     - a free-running counter that steps on a capture pulse
     - ``SHIFT MODES FAIL slice 1: rose at 164.8700 ns without a core edge (scan_mode 1)``
   * - ``iq_top_test_direct_enable.sv`` in place of the RTL's test module
     - every scan-enable pin on the port, and a burst from the first edge
     - ``SHIFT MODES FAIL burst 0: slice 0 rose at core edge 0 with scan_en 1, last changed at core edge -1``
   * - ``iq_clock_mux_async_falling_release.sv`` in place of the fabric mux
     - the gate opened only at a falling edge of ``clk_fabric``
     - ``SHIFT MODES FAIL scan_mode pulse with clk_fabric low: 4 rising edges of clk_fabric gave 3 of the fabric clock``

The good cases are ``chains_good.v`` (eight chains of three flops, one with an
inverter inside), ``lockup_good.v`` (the top's four phase registers, the
``scan_phase`` register, eight slices and 24 lockup latches around
``chains_good.v``), ``lockup_fabric_held.v`` (the same with a fabric register
on chain 0 behind the fabric mux, whose release register ``scan_mode``
clears), ``shift_modes_good.v`` for the lockup check with scan enable
registers, and the RTL top for ``check-shift-modes``.


Testbench exit status
---------------------

Both self-checking testbenches end every run in one function. A run without
errors prints ``BENCH PASS`` and ends with ``$finish``. Any error, the
watchdog, a drain or a wait that times out, and a bench that runs out of
records print ``BENCH FAIL`` and end with ``$fatal``, so that the run exits
non-zero in Verilator, which sign-off uses, and in the simulator behind
``tools/sim.sh``. A change of ``scan_en`` sooner than four cycles after the
last one counts as a bench error, so that such a run also ends with
``BENCH FAIL``.

The ``virus`` runs were run on copies of the RTL with one line changed, built
from the copies and not from ``rtl/``. Before the change both testbenches
printed ``BENCH FAIL`` and exited with 0.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Changed line
     - Seen
     - Exit status, before and after
   * - top
     - ``iq_slice_entry.sv``: a replayed load keeps its own latency
       (``lat > REPLAY_LAT`` in place of ``lat < REPLAY_LAT``)
     - ``BENCH FAIL: 747 errors in test virus``
     - 0, then 1 in Verilator and in the simulator
   * - slice
     - ``iq_slice.sv``: ``iss_valid`` held at 0
     - ``virus stretch: none``, ``BENCH FAIL``
     - 0, then 1 in Verilator and in the simulator


Allocation order in the slice testbench
---------------------------------------

The interface specification (section Slice timing) says that lanes are
written into free entries, but not into which. The slice takes the lowest free
entries first, and its age matrix relies on that for entries written in one
cycle. The runs ``held_wake`` and ``reused_entry`` each target a fault that
shows only in particular entries, so each was run to see that it reaches it whatever
order a slice takes its free entries in. Both runs find every op by its
payload, and their verdicts on a correct slice never depended on the order.

- ``held_wake`` fills the slice with consumers, so that one sits in every
  entry under any order. The run checks ``occ_used`` before the wakes.
- ``reused_entry`` needs the op that the top sends in the producer's
  completion cycle to be written into the producer's freed entry. The top may
  send it only into an entry that it has already seen freed, so at that write
  the slice always has a second free entry (the spare), and no test at the
  ports can force the choice. The run makes the spare in two ways: the entry
  that the consumers leave free, which is the last in a fixed order of
  entries, and the entry of an op held just after the producer, which is
  freed a few cycles before the producer's. The second way is the one that
  reaches the producer's entry when the slice moves on from the last entry it
  wrote. A slice that always takes the entry that has been free longest never
  writes the op into the producer's entry, and the fault cannot show there.

Both runs were run on copies of the slice with four allocation orders, each
with the age of entries written together taken from their lanes. The faults
were a consumer's producer index used without the age check (in every entry,
and only in entry 0 for entry 3), and entry 20 taking a wake on ``bc_in``
lane 2 as ready at once on source 1.

.. list-table::
   :header-rows: 1

   * - Allocation order
     - ``reused_entry``, index without age (all entries, entry 0 only)
     - ``held_wake``, early remote wake
     - All twelve runs without a fault
   * - lowest free entry first (the RTL)
     - caught, caught
     - caught
     - pass
   * - highest free entry first
     - caught, caught
     - caught
     - pass
   * - fixed scramble (entry 7e+3 mod 24 in place of e)
     - caught, caught
     - caught
     - pass
   * - next free entry after the last one written
     - caught, caught
     - caught
     - pass


Top tests that reach every entry
--------------------------------

A fault in one entry, one source or one dispatch lane of a slice shows at the
top's ports only when an op in that entry takes the path in question, and
random traffic reaches few of them. Three tests of the top testbench place
ops so that the path is taken in every entry. The cycle model checks every
pick, vector and completion of these ops, and each test adds its own checks
at the ports.

``load_wakes`` (in the ``chains`` run) works on the two load slices. In the
fill rounds every load waits with one source on the oldest load of its
slice, which is picked only after all of them are written, so every entry but
the first takes a local wake on each source. In the staggered rounds load j
of each slice waits on DIV j of its own, the DIVs are picked in consecutive
cycles, and each load must reach ``iss_`` exactly 12 cycles after its DIV, so
a remote wake that comes early or late shows in every entry. In the rounds
that follow, each slice gets a group of six loads above a growing number of
loads parked behind a load whose fill is held, so that lane i of the group
moves up one entry per round. Each load waits with both sources on the
round's head or on the load of the lane before it, and a source that misses
that pick is woken only by the producer's completion, several cycles late.

``hit_edge`` (in the ``peak`` run) sends two loads that are picked in one
cycle, one on each load port. Every slice holds a reader of both loads, which
is picked one cycle after an older reader of the first, so that its pick
reaches the other slices at the edge at which both hits are applied. The ops
that these picks wake fill the rest of every slice, and each names the
readers of two other slices, so that every slice takes such a wake from each
of the seven others. None of them may be issued with either slot in its
vector. Each of the nine rounds puts one more load ahead of the two, so that
together they take every slot of both ports. A slice clears hit slots from
each incoming pick lane in logic of its own, so a fault there shows for one
lane and one slot only, which is why the test covers every pair.

``completion_queue`` (in the ``peak`` run) fills every entry of the ALU,
store and complex slices with readers of one load, which each slice picks in
every cycle from four cycles after the load. The readers picked before the
load's hit is applied become complete together at that edge, so each slice
then holds a queue of complete ops. It must report a completion in every
cycle up to its last reader, while each later reader waits in the queue after
its latency has passed.

Some faults in the slices cannot be seen at the top. The top steers only
loads to slices 4 and 5, so in the other six slices no entry ever holds a
slot. The state that a miss of the entry's own slot sets (the miss
identifier, the missed and replayed bits and the slot number) then never
changes and is never read, and a fault that only changes it has no effect.


Power virus window
------------------

The functional power virus of the specification keeps every slice full and
picking in every cycle, with a miss every 16 cycles. The ``virus`` run of each
testbench prints the stretch that matches it, and the power check takes its
activity over that stretch alone (``[power] from_ns`` and ``to_ns`` in
``signoff/iq_top_virus.toml`` and ``signoff/iq_slice_virus.toml``).

- ``virus_stretch_start_ns`` and ``virus_stretch_end_ns`` bound the longest
  run of cycles in which every slice picks and every issue port shows a pick.
  A pick reaches ``iss_`` two cycles later at the top and one cycle later at
  the slice, so those last cycles of a run of full issue cycles are left out.
  Both bounds lie a quarter period before a rising edge of the core clock,
  where no signal changes.
- ``virus_stretch_picks_per_cycle`` is the number of picks on ``iss_`` in the
  stretch over its length in cycles.
- Misses come on a grid of 16 cycles: the first load report (top) or verdict
  (slice) at or after each point of the grid misses.

At the top, every slice is first filled behind a load whose fill is held.
Once the fill comes, all eight slices pick in every cycle, and the stream
sends each lane to the port class with the fewest unpicked ops per slice.
Most sources name ops that have already issued, so that the ops the slices
hold can be picked. Six lanes cannot refill eight slices that each pick once a
cycle, and the load slices get their first credits back only some nine cycles
after their first picks, because a load completes after its hit. The stretch
therefore ends after 48 cycles, and the stream then goes on at its own rate.
The slice testbench keeps its slice picking through the whole run.

.. list-table::
   :header-rows: 1

   * - Level
     - Stretch (ns)
     - Cycles
     - Picks per cycle
     - Misses in it, largest gap (cycles)
   * - top
     - 275.312 to 335.312
     - 48
     - 8.000
     - 3, 16
   * - slice
     - 11.562 to 4001.562
     - 3192
     - 1.000
     - 200, 22

At the slice a grid point can pass with no verdict, so the miss comes a few
cycles late.

On the current top layout the power check with this window gave every one of
the 120,265 pins its activity from the run and 94.7 mW, of which 74.1 mW are
the slices' own runs (94.5 mW over the whole run before).

``virus_picks_per_cycle`` is still measured over 2800 cycles of the stream
that start 200 cycles after the release. It is now 6.102, and was 5.820 when
every sixteenth load sent missed and headed a wave of dependents.
