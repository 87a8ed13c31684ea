Top hold repair with the library's hold buffers (run t12)
=========================================================

After the clock rework (:doc:`top_clock_rework`) the top's own hold buffers
were still 8.76% of its cell area in run t11, against the specification's 8%.
Most of them delay the dispatch input ports. Their budget counts from a
reference register whose clock shares no path with the capturing registers,
so each dispatch bit needed about 75 ps plus the uncertainty and the hold
time at FF, which the repair built from plain buffers, seven or eight a bit.

Cause in the repair
-------------------

The platform's don't-use list bars every thin cell (``*xp*``), and with them
the library's hold buffers ``HB1xp67`` to ``HB4xp67``. The repair therefore
built its delay from ``BUFx2`` and ``BUFx4``. At FF, 10 ps input slew and
about 1.4 fF of load, the cells give:

=============  ==========  ==========  ==============
Cell (RVT)     Area (um²)  Delay (ps)  Delay per area
=============  ==========  ==========  ==============
``BUFx2``      0.0729      14.4        197
``HB1xp67``    0.0583      17.9        307
``HB3xp67``    0.0875      33.3        381
``HB4xp67``    0.1021      42.1        413
=============  ==========  ==========  ==============

Change
------

- The flow's repair on global routes now fixes setup only (its hold margin is
  set out of reach on the command line of that stage).
- ``flow/iq_top/hold.tcl`` then repairs hold on the same global routes, once
  with the functional constraints and once with the shift constraints, each
  in a session of its own and each to the 10 ps margin used before. In these
  two sessions alone the four RVT hold buffers are taken off the don't-use
  list. Every other repair keeps the platform's list.
- The router's pin access was the risk of the thin cells. Detailed routing of
  run t12 ended with no violation, and its only new warning is about 3.7 um of
  non-default-rule wire on two clock nets written as taper.

Run t12 is the layout of run t11 from its clock tree stage, with only this
change, at six threads.

Results
-------

A dispatch input at FF, functional mode, before and after (the lines from the
port to the register's data pin):

.. code-block:: text

   t11  disp_src0[15] (in)              299.63
        hold40592 ... hold43849         8 cells: 4 x BUFx2, 4 x BUFx4   424.36
        slack                            63.39
   t12  disp_src0_ready[4] (in)         301.14
        hold41019 ... hold43325         5 cells: 2 x HB3xp67, 3 x HB1xp67   420.67
        slack                            57.46

Both keep over 50 ps of functional hold slack at these ports, since the
shift-mode repair, which comes second, asks for more there. Cells at the
last global route of each run (the repairs of both modes), and the layouts
judged by ``make check-targets`` and by the sign-off timing checks (groups
placement, parasitics, electrical, slack and corners of the virus
configuration, run on the layout of t12 alone):

.. list-table::
   :header-rows: 1

   * - Figure
     - t11
     - t12
   * - hold cells in the top
     - 4,945 (BUFx2, BUFx4)
     - 3,717 (2,451 HB1, 332 HB2, 600 HB3, 323 HB4, 11 BUFx2)
   * - hold cell area (um²)
     - 409.9
     - 253.4
   * - top's own cell area (um²)
     - 4,678.7
     - 4,406.4
   * - ``hold_buffer_area_pct_top``
     - 8.76% (FAIL)
     - 5.75% (PASS)
   * - ``hold_buffer_area_pct`` (whole design)
     - 3.37%
     - 3.14%
   * - setup at global route, func SS (ps)
     - +3.7
     - -0.2 (``u_slice7/dsp_payload[157]``)
   * - sign-off setup, func SS (ps)
     - +30.7
     - +45.7
   * - sign-off hold, FF (ps)
     - +11.8
     - +11.6
   * - detailed route violations
     - 0
     - 0

Setup at global route read 0.2 ps short on one dispatch lane into slice 7;
the extracted layout has 45.7 ps to spare, as the routes of the earlier tops
came out 20 to 30 ps better than their global routes.

Not tried
---------

Two more attempts on the causes were planned and not made, because the first
met the target: a clock distribution for the dispatch capture bank along the
north edge (a trunk with short taps) to bring its registers within a few ps
of one another and of the mean arrival, and a clock structure in which the
port banks share most of their path with the budget's reference pin, to earn
reconvergence credit. Hold buffers in the slice (2.94%) were left as they are.
