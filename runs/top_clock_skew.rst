Top clock skew figure (run t11)
===============================

The clocks check of the top's sign-off reports one clock skew figure. In run
t04 it was 578 ps (:doc:`first_signoff`). The t04 layout has been rebuilt
since, so that figure could not be traced. This record traces the 557 ps that the
virus run reports on the layout of run t11:

.. code-block:: text

   clock_skew_ns    0.557183    (report.json, clocks)
   port_skew_ns     0.030597    (0 of 1280 port registers over at shift SS)

The figure is the spread of clock arrival, taken midway between early and
late, over the clock pins of the top's own registers, for one clock in one
mode at one corner. Slice macros are not among its registers, so the slices'
internal insertion delay plays no part in it. The largest spread is
``clk_core`` in functional mode at SS. The sign-off's list of register
arrivals for that case (``timing/func/SS/sta.tsv`` in the run folder) gives the
two ends:

.. code-block:: text

   sink  clk_core  u_test.shift_phase[0]$_DFF_P_/CLK         0.111334
   sink  clk_core  g_chain[7].u_lockup_phase2.u_latch/CLK    0.668517

and 668.517 - 111.334 = 557.183 ps.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Largest spread (ps)
     - Clock
     - Earliest register
     - Latest register
   * - func SS
     - 557.2
     - ``clk_core``
     - ``u_test.shift_phase[0]``, 111.3
     - ``g_chain[7].u_lockup_phase2``, 668.5
   * - func TT
     - 379.1
     - ``clk_core``
     - ``u_test.shift_phase[0]``, 74.9
     - ``g_chain[0].u_lockup_phase2``, 454.0
   * - func FF
     - 292.1
     - ``clk_core``
     - ``u_test.shift_phase[0]``, 54.2
     - ``u_regs.acknowledge_rdata[9]``, 346.3
   * - shift SS
     - 50.8
     - ``shift_ph0``
     - ``u_relay.relay_vec[6][12]``, 713.1
     - ``g_chain[6].u_lockup_phase1``, 764.0

Where the two ends come from
----------------------------

- The four phase registers ``u_test.shift_phase[3:0]`` are clocked by
  ``clock_root19051``, the one buffer that ``flow/iq_top/pre_cts.tcl`` puts
  beside the clock muxes, 111 ps from the ``clk_core`` pin at SS. They sit
  ahead of the muxes because their outputs are the four shift phases.
- Every other core register is behind a mux, the branch's delay buffers and a
  tree: 579 to 622 ps for the flops.
- The 24 lockup latches are transparent while their clock is low, and the
  sign-off takes a latch at the edge that opens it. The falling edge comes
  about 65 ps later than the rising edge through the same buffers, so the
  latches span 624 to 669 ps. At its rising edge the latest latch is at
  604 ps. It hangs behind the mux of slice 5, six delay buffers and a
  seven-level branch.

Without the phase registers, the spread at func SS is 89 ps. Without the
latches as well, it is 43 ps.

Paths that see it
-----------------

The final top was loaded in OpenSTA, in the layout tool, with the flow's SPEF,
the SS views of the cells and the slow view of the slice, and
``constraints/iq_top_func.sdc``. There is no timed path between the two
registers that set the figure, in either direction:

.. code-block:: text

   report_checks -from [get_cells u_test.shift_phase*] -to [get_cells {g_chain[7].u_lockup_phase2.u_latch}] -path_delay min_max
   No paths found.

One path does cross from the tree to the root. In functional mode the
synchronous clear of the phase registers comes from ``u_test.core_reset``,
which is clocked at the end of the tree. ``report_clock_skew`` finds it as
the worst setup skew of ``clk_core``:

.. code-block:: text

   Clock clk_core
   618.276 source latency u_test.core_reset$_DFF_P_/CLK ^
   -104.463 target latency u_test.shift_phase[0]$_DFF_P_/CLK ^
    40.000 clock uncertainty
   -14.391 CRPR
   --------------
   539.422 setup skew

The capture clock is early, so setup pays for the skew and hold gains from
it.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``u_test.core_reset`` to ``u_test.shift_phase[0]``
     - +424.0
     - +792.3
     - +626.6
     - +327.0
   * - worst path into the phase registers
     - +422.5 (from ``core_reset`` into ``[2]``)
     - +791.7
     - +97.5 (from ``[1]`` into ``[0]``)
     - +38.3
   * - slice 5 to ``g_chain[7].u_lockup_phase2``
     - +107.7, none of 565 ps borrowed
     - +284.2
     - +396.0
     - +230.2
   * - ``g_chain[7].u_lockup_phase2`` to slice 2
     - +185.3
     - +419.3
     - +823.9
     - +684.8

In shift mode ``scan_mode`` is 1, which removes the clear, and ``clk_core``
clocks only the four phase registers, within 1 ps of each other. Each phase
clock's spread over the top's registers is at most 51 ps there.

Conclusion
----------

No fix. The figure is the spread over all registers of one clock, not the
skew of any register pair that shares a path. Its ends are the phase
registers at the clock root and a lockup latch at its opening edge, and no
path joins them. The one path that sees most of the spread, the clear of the
phase registers, meets setup by 424 ps at SS. Putting the phase registers
behind a tree would only delay every shift phase by as much, and the
configuration sets no limit on this figure. The port skew, which the budgets
rest on, is 31 ps against 250 ps.

Commands
--------

The session ran in the layout tool on two threads. FF took the FF views and
``iq_slice_fast.lib`` in place of the SS ones.

.. code-block:: tcl

   # ASAP7 SS views of the RVT, LVT and SLVT cells, and the slice's slow view
   foreach library $libraries { read_liberty $library }
   read_db build/flow_top/results/asap7/iq_top/base/6_final.odb
   read_spef build/flow_top/results/asap7/iq_top/base/6_final.spef
   set ::clock_tree_built 1
   read_sdc constraints/iq_top_func.sdc
   set_propagated_clock [all_clocks]
   report_clock_latency -digits 3
   report_clock_skew -setup -digits 3
   report_clock_skew -hold -digits 3
   report_arrival {u_test.shift_phase[0]$_DFF_P_/CLK} -digits 3
   report_arrival {g_chain[7].u_lockup_phase2.u_latch/CLK} -digits 3
   report_checks -to [get_pins -of_objects [get_cells u_test.shift_phase*] -filter "direction == input"] \
     -path_delay min_max -format end -group_path_count 8 -endpoint_path_count 1
   report_checks -through [get_pins {g_chain[7].u_lockup_phase2.u_latch/D}] -path_delay min_max -format full_clock
   report_checks -through [get_pins {g_chain[7].u_lockup_phase2.u_latch/Q}] -path_delay min_max -format full_clock

Not checked
-----------

- The 578 ps of run t04. That layout also clocked its phase counter from the
  raw core clock, but it was not retraced.
- That session reads the flow's SPEF, not the sign-off's own extraction, so its
  slacks differ a little from the sign-off's (setup +22.5 ps at func SS
  against +30.7 ps). The table of spreads is from the sign-off's lists, and
  the table of paths from that session, which loaded SS and FF only.
