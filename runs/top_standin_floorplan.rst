Top floorplan on a stand-in slice (run t02)
===========================================

The top's floorplan, pins, power grid and placement were first built around a
stand-in slice abstract of the planned 62.1 x 124.2 um, with the real top
netlist (``make top-place``), so that the scripts exist before the slice's
outline is final.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Die
     - 166.374 x 523.800 um
   * - Channels between slices
     - six, each 5.400 um
   * - Spine
     - 40.014 um
   * - Utilization with the slices
     - 75%, placement density overflow 0.0995
   * - Top cells
     - 11,339 after synthesis, 18,954 placed with taps and buffers
   * - Bumps
     - 52 at 40 um (4 x 13), 26 VDD and 26 VSS
   * - Placed setup, ideal clocks
     - +137.0 ps
   * - Static drop estimate
     - VDD 1.17%, VSS 0.96%, at an assumed 20 mW per slice

The hold figure of -561.6 ps came from a clock-gating check on an early form
of the clock mux, before any clock tree. The drop estimate rests on an assumed
slice power and models each slice as one load, so it is only an estimate;
sign-off reads the drop at each workload's simulated power. Everything here is
to be redone on the slice's own abstract once its outline is final.
