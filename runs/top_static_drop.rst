Static drop of the top
======================

The layout checks of sign-off on the first routed top passed the static drop with 1.11%, at
15.6 mW. That run gave the four partition copies no power at all, since the partition had no passing
run of its own yet to take it from:

.. code-block:: text

   PASS  ir  drop/VDD  1.0813 % (at most 2), 7.57 mV at g_strip[1].u_strip.u_queue.u_macro (319.82, 137.616)
   set ::so::watts [list ... "u_bank_group0" "0.0" ...]

Each partition draws 37.5 mW on the workload (its own sign-off run), about 54 mA a rail, which is
nearly ten times the top's own power. Sign-off's drop script was run again by hand on the same
layout, with each copy at 37.5 mW and everything else as sign-off set it, and the drop rose to
2.50% at the partitions, over the top's 2% share.

The current leaves each partition through its M6 pins into the top's M7 straps, then M8 and M9.
Drops on the floorplan's grid, with only the macros' power, were measured for three changes of
pitch, widths unchanged:

.. list-table::
   :header-rows: 1

   * - Grid over the partitions
     - VDD
     - VSS
   * - M7 every 10.8 um, M8 every 21.6 um, M9 every 21.6 um
     - 2.50%
     - 2.50%
   * - M7 every 5.4 um
     - 2.04%
     - 2.07%
   * - M8 every 10.8 um
     - 1.71%
     - 1.76%
   * - M7 every 5.4 um, M8 every 10.8 um
     - 1.44%
     - 1.38%
   * - The same, M9 every 10.8 um
     - 1.15%
     - 1.04%

The top now runs M7 every 5.4 um and M8 every 10.8 um. Denser M9 straps would only add feed points
to sign-off's model, which feeds every M9 strap at its full length, so M9 stays at 21.6 um. On the
routed layout with the new grid, the drop by the same script is 1.44% (VDD) and 1.38% (VSS). M7
keeps fewer tracks for signals, and the tightest gcell of the global route rose from 117% to 122%
with no overflow. Setup at SS fell from 71.3 to 58.2 ps by the flow's extraction.

The figures rest on the macros' typical-only views and on the power that the specification assumes
for them, so they are estimates.
