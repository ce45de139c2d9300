Sign-off of the routed top
==========================

The whole sign-off of the top ran once on the routed layout with the denser grid (run 27), with
the partition's routed views and GDS, and took 47 minutes on 4 jobs. It ended open, with every
check that judges the design passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 359 s
   PASS  lvs          7 of 7 items passed, 465 s
   PASS  ir           2 of 2 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 2815 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail cst_bank_group: build/signoff/cst_bank_group/report.json says FAIL
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN cst_top (not signed off): 28 passed; open: levels, record

The check lines are in ``cst_top_signoff.txt``. The two open items are not faults of the top. The
partition's latest whole run failed on its record row alone, which that run wrote, so the check of
the levels waits for a whole partition run that passes on the same GDS and RTL. The top's run was
made without ``--record``, so ``runs/signoff.csv`` has no row of the top yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Flow, same layout
   * - Setup slack, func, SS
     - 80.6 ps
     - 67.8 ps
   * - Setup slack, func, FF
     - 343.8 ps
     -
   * - Hold slack, SS
     - 28.2 ps
     - 28.5 ps
   * - Hold slack, FF
     - 10.6 ps
     - 10.6 ps
   * - Setup slack, shift, SS
     - 780.5 ps
     -
   * - Skew among the top's registers, at its ports
     - 10.2 ps, 5.3 ps
     -
   * - Largest clock slew at a register
     - 32.1 ps
     -
   * - Static drop, VDD and VSS
     - 1.44%, 1.38%
     - 1.44%, 1.38% (same script)
   * - Power on the workload
     - 165.3 mW, 149.9 mW of it in the partitions
     -
   * - DRC markers judged, router violations
     - 0, 0
     - 0
   * - Placed cells, utilization
     - 37,559, 73.1%
     - 44,351 with 6,792 taps

The timing is that of the partitions' views as given: paths inside a partition are not part of
it, and paths that touch the queue macros rest on their typical-only views and are estimates. The
deck ran on 179 of the die's 891 windows of 10 um, as it does for a die of this size. The flat
timing of both levels (``make flat-timing``) was not run here.
