Memory of the sign-off runs
===========================

The top's routing check was killed (exit -9) in run t11 while four sign-off
runs shared the machine (15 cores, 47 GB). The peak resident
memory of the top's heavy groups was measured once, on the layout of run t11, in one run
of ``signoff run signoff/iq_top.toml -D variant=virus --only
routing,drc,lvs,ir,gatesim,mutants -j 8`` under ``scripts/peak_memory.py``,
which samples every process of the run every two seconds and sums them by
the check folder in which each runs. Several layout runs of about 2 GB shared
the machine at the time.

.. list-table::
   :header-rows: 1

   * - Group
     - Peak (GB)
   * - routing (tiles of the layout tool, four threads each)
     - 9.95
   * - mutants
     - 6.19
   * - drc (one KLayout a window)
     - 3.49
   * - gatesim
     - 3.36
   * - ir
     - 1.77
   * - grid, power, rtl, parasitics
     - 1.64, 1.03, 0.83, 0.32
   * - the sign-off command's own process and what runs outside a check folder
     - 11.73
   * - whole run, at once
     - 21.36

All six groups passed, so on its own the routing check passes on t11. The run
took 5,062 s, most of it in DRC (282 windows, about 35 s each on one core).

``scripts/signoff.sh`` is scheduled from these figures. Two whole runs of the
top at once would need over 40 GB, so the top's two workloads run one after
the other, each with 14 jobs. The slice's two runs, with four jobs each, run
beside the top's layout, which takes about 3 GB. Each step's time and peak
memory are written beside its log in ``build/signoff_all``.
