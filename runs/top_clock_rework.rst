Top clock tree after the destination valid change (runs t05 to t10)
===================================================================

The RTL change of commit 22d55fc (destination valid bit, phase registers,
``scan_phase``) was taken through both flows. The slice (run c06) closed as
before. The first top built on it (run t05), with the clock flow of runs t03
and t04, did not.

Run t05
-------

At global route the top missed setup in both clock domains, and the sign-off
slack check failed one item of 36 on that layout:

.. code-block:: text

   u_ahb.ahb_hrdata[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 2587.69 2877.05 -289.35 (VIOLATED)
   iss_valid[0] (output)                                1307.97 1372.75  -64.79 (VIOLATED)

The AHB path ran from ``ahb_haddr[4]`` through 26 hold buffers, and the issue
path through three. The top held 5,517 hold buffers, 9.87% of its own cell
area. The clock arrivals at SS, by register bank, showed where the hold
delay came from:

.. list-table::
   :header-rows: 1

   * - Registers
     - func (ps)
     - shift (ps)
   * - core registers, ungated
     - 633 to 680
     - 777 to 822
   * - core banks behind clock gates (``latency_table``, ``acknowledge_rdata``)
     - 771 to 783
     - 914 to 926
   * - fabric registers, ungated
     - 640
     - 870
   * - fabric banks behind clock gates (``request_wdata``, ``ahb_hrdata``)
     - 731 to 746
     - 962 to 976

- Each gated bank has a tree of its own behind its gate, and the tree builder
  hung the gate on a leaf of its branch, so the bank came 90 to 110 ps after
  the rest of the branch.
- The ten branches were balanced by their latency from the clock pins. The
  fabric mux is nearer its own pin than the core mux is to the clock root, so
  the fabric branch behind its mux was longer, and in shift mode, where both
  run on phase 0, the fabric registers came 70 to 90 ps after the core ones.
- Branches were measured on the placement estimate. On global routes the
  core tree, whose wires run the length of the spine, came out about 50 ps
  later, and the short fabric tree and the delay buffers barely moved.

Changes (runs t06 and t07)
--------------------------

- ``flow/iq_top/post_cts.tcl`` moves each gate's clock input up its branch,
  buffer by buffer and across inverter pairs, to the net whose arrival makes
  up for the gate and its tree. In run t07 the five banks went from 76 to
  117 ps after their branches to 6 to 58 ps.
- Branch latency counts from the branch's mux, so branches that match behind
  their muxes match in both modes.
- Gates and branches are measured on a trial global route, and every change
  is routed incrementally.
- The tree stage repairs setup only. Hold is repaired once, on the routing
  stage's global routes, in func mode by the flow and in shift mode by
  ``shift_hold.tcl``, both to 10 ps.

Two more changes were tried on the same layout and dropped (runs t08 and
t09). A skew bound of 10 ps on the tree builder instead of 40 ps, and
clocking the dispatch registers one tree level earlier (their leaf buffers
moved up by 26 to 48 ps at SS), both gave more hold buffers, since the
registers around them then needed more.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers inserted (tree func, tree shift, route func, route shift)
     - Setup at global route (ps)
     - Top's hold buffers in the final layout
   * - t05
     - clock flow of t04
     - 2,223, 1,027, 1,324, 1,578
     - -289.4
     - 5,517 (9.87%)
   * - t06
     - gates moved, branches balanced behind the muxes on global routes
     - 2,176, 483, 1,722, 793
     - -7.1
     - not routed
   * - t07
     - t06 with hold repaired on global routes only
     - 10, 0, 3,764, 1,125
     - +9.8
     - 4,899 (9.21%)
   * - t08
     - t06 with a skew bound of 10 ps
     - 2,163, 461, 2,405, 1,782
     - -0.1
     - not routed
   * - t09
     - t07 with the dispatch registers one tree level earlier
     - 9, 0, 4,706, 1,303
     - -23.2
     - not routed
   * - t10
     - t07 rebuilt from the committed scripts
     - 10, 0, 3,764, 1,125
     - +9.8
     - 4,899 (9.21%)
   * - t11
     - t10 with the lockup latch box clear of the clock source box
     - 5, 0, 3,161, 1,779
     - +3.7
     - 4,945 (8.76%)

The inserted counts overlap, since later repairs remove some buffers and the
leakage recovery others; only the final layouts were counted by
``make check-targets``.

Run t10 failed the sign-off placement check, which the earlier tops had
passed:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (5).
    g_chain\[0\].u_lockup_phase1.u_latch
    g_chain\[4\].u_lockup_phase1.u_latch
    rebuffer3579

The box that holds the lockup latches into slice 1 and the clock source box
lie in the same channel and overlapped by 2 um. In run t10 two latches and
three repair buffers landed in the overlap, so each stood in a box of a
group that it did not belong to. The latch box now stops a micron short of
the clock source box (run t11).

What is left
------------

Over 60% of the top's hold buffers in run t07 sit in front of the dispatch
registers at the north edge, about seven a bit. An input port's budget counts
from the mean clock arrival, taken at one register's clock pin, and that pin
shares no clock path with the capturing register, so no reconvergence credit
applies. On the global routes of run t06 a typical bit at FF read:

.. code-block:: text

   320.73   u_relay.done_tag[23]$_DFF_P_/CLK   (reference of the input delay)
   395.97   u_dispatch.lane_payload[1][8]$_DFF_P_/CLK
     8.00   clock uncertainty
     5.37   library hold time

The 75 ps between the two clock pins is about 40 ps of skew, the dispatch
registers being the farthest from the muxes, and about 35 ps of the 5%
derates on a clock path of some 340 ps at FF. The slices' own insertion delay
(249 ps at SS) sets how long the top's tree must be, so neither can be cut in
the top alone. The target stays in ``signoff/pending``.
