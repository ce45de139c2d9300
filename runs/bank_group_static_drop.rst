Static drop at the table's register file
========================================

The partition may drop 1% of its supply (7 mV at 0.7 V). The first sign-off run of the drop check
on the routed partition read 2.5% on both nets, at the table's register file in the middle of the
north edge:

.. code-block:: text

   fail drop/VDD: 2.5409 % (at most 1), 17.8 mV at u_reconv_table.u_entries.u_macro (69.46, 93.264)
   fail drop/VSS: 2.431 % (at most 1), 17 mV at u_reconv_table.u_entries.u_macro (69.46, 92.496)

The workload gives the table 5.0 mW from its Liberty view and 1 mW more from the specification's
macro power, about 8.5 mA. It reaches the grid through eleven M4 supply pins 6 um long, and the
core's M5 straps, 5.4 um apart, crossed the macro only once, at x = 71.1 um. The solver puts the
macro's load at its centre, so every pin carried its share 1.7 um along M4 to that one strap. The
rest of the die dropped 0.13 mV on average.

The table now has a grid of its own, with M5 straps every 1.08 um (six pairs over the macro, 66 vias
to its pins and 18 to the M6 straps). That brought the macro to 3.9 mV, but a later placement read
VSS at 1.06%, 7.44 mV at ``clkbuf_leaf_56_core_clk`` (63.9, 86.9 um). The rows beside the table end
at its 2 um halo, and the core's straps had stood over the halo, where there are no rails to join,
so those rows reached their nearest strap 4.3 um away on rails 0.018 um wide. The core's straps are
now aligned so that a pair stands just outside the halo on each side of the table (x = 63.9 and
74.7 um), which also brings the straps nearer the rows that end at the bank columns.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - Core straps only
     - 2.54%
     - 2.43%
     - table macro
   * - Table straps every 1.08 um
     - 0.89%
     - 0.98%
     - rows west of the table
   * - Same, after a placement with a clock buffer at a row end
     - 0.97%
     - 1.06%
     - ``clkbuf_leaf_56_core_clk``
   * - Core straps aligned to the table's halo
     - 0.56%
     - 0.56%
     - table macro, 3.95 mV

Every M6 strap is fed along its whole length, as sign-off assumes for a partition. The power rests
on the macros' typical-only views and on the power that the specification assumes for them, so the
drop is an estimate.
