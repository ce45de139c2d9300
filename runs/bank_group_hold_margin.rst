Hold margin of the bank group
=============================

The partition's first routed layouts carried about 5,000 hold buffers (424 um2, 8% of the cell
area), and the core ended at 59.9% against the 56% that the outline is sized for. Following each
buffer chain to its end in the final database:

.. code-block:: text

   hold buffers 5014, area 423.6 um2, ending at SI 2191, at macros 460, other 2363

The flow repaired hold at SS and FF with 10 ps in hand. The hold slacks at FF straight after the
clock tree, before any repair, sorted by endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoints at FF
     - Below 0 ps
     - 0 to 5 ps
     - 5 to 10 ps
   * - Scan inputs (``SI``)
     - 50
     - 252
     - 1,243
   * - Macro inputs
     - 349
     - 0
     - 1
   * - Register inputs behind an input port
     - 271
     - 2
     - 2

The scan inputs sit close behind the previous register's output, and most meet hold at FF by 5 to
10 ps of their own; only the margin asked for buffers there. The ports' paths miss for real,
because the budgets let an input change at the mean clock arrival (``-min 0``), and they keep their
buffers. Flat timing read hold inside a partition 4 to 6 ps worse than the partition alone, so
the margin is now 6 ps at the clock tree and global route, and the ECO stage on the routed
database keeps 5 ps.

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Hold buffers
     - On scan inputs
     - Core utilization
     - Hold WNS, FF, sign-off (ps)
   * - 10 ps
     - 5,014
     - 2,191
     - 59.9%
     - not measured
   * - 6 ps
     - 4,303
     - 1,501
     - 59.4%
     - 6.0
   * - 6 ps, macro clocks on buffers of their own
     - 3,818
     - 1,742
     - 59.0%
     - 6.3

The last row comes from the change in the run record "Macro clocks on the register tree", which
took most of the buffers in front of the macros. No layout has been timed flat with the top yet,
so the 6 ps have not been checked against it.
