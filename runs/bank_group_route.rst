Routing the bank group
======================

The first detailed route of the partition ended with two violations that the router could not
clear, one in each bank column, where the two banks of a stack met:

.. code-block:: text

   [WARNING DRT-9934] 2 pins can be entered only through a routing blockage or too near one
   (first: u_banks.g_bank\[1\].u_bank.u_macro/rd_out[0]).
   Violations left: 2 Metal Spacing on M4.
     1 at ( 17.13 59.47 ) - ( 17.15 59.52 ): pins or wires hemmed in by obstructions or supply wires
     1 at ( 121.79 59.47 ) - ( 121.81 59.52 ): pins or wires hemmed in by obstructions or supply wires

The banks of a stack were abutted at y = 59.472 um. The lowest pin of the upper bank
(``rd_out[0]``) lies 0.048 um above its edge, and the bank below blocks M4 over its whole area. M4
must keep 0.072 um from a shape that wide (the spacing table of the technology LEF), so every way
into that pin broke the rule. The floorplan now leaves two M4 tracks (0.096 um) between the banks
of a stack. The upper bank stays flush with the core's north edge, and the lower one moves down by
the gap. The same rewrite computes the upper bank's place from the core's top with a guard against
rounding, which had put both stacks one track lower than intended.

Global routing had shown no crowding in either run: the tightest gcells asked for 86 to 93% of what
detailed routing fills with ease, none over 100%, and a congestion map of the global routes
(OpenROAD's heat map of the same placement) read 33% on average over the rows and at most 89% in
the middle of the die, along the splitter.

.. list-table::
   :header-rows: 1

   * - Banks of a stack
     - Route violations
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - Abutted
     - 2 (M4 spacing at the upper banks' lowest pins)
     - 36.0
     - 6.2
   * - 0.096 um apart
     - 0
     - 31.3
     - 7.6

Slacks are the flow's, on its own extraction, with ``scan_en`` and ``test_mode`` free. The floorplan
check script still asks for abutted banks (``stack/west`` and ``stack/east``) and fails on the gap;
its test must allow the gap that the flow's settings give (``bank_gap``).
