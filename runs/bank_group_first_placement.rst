First placement of the bank group
=================================

The first placement of the committed netlist (25,096 cells, 8,642 registers) sized the outline
from the measured cell area, as the floorplan note derives it: 4,990 um2 of cells after the scan
swap, 5% more, and 2,911 um2 of macros at 56% give a core of 141.16 x 103.14 um. After buffering,
repair and legalization the cells, taps and macros fill 56.3% of it.

.. code-block:: text

   Timing of 3_place: setup WNS 43.8 ps, TNS 0.0 ps, hold WNS 17.2 ps
   [INFO GRT-9041] The design will route. The tightest area, (68.4, 90.1) (70.7, 92.3) um, asks
   for 87% of what detailed routing fills with ease; 0% of the die asks for over 100%

All endpoints meet setup at placement. The worst paths run from the registered bank read data of
bank 3 (120.7, 46.8 um, beside the east bank column) to the first-key registers of the splitter's
frame buffers near the middle, through the SEC-DED decoder, 18 to 20 cells deep:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Depth
   * - 43.8
     - ``u_banks.read_register[173]``
     - ``u_splitter.g_buffer[1].buffer_first_key[50]``
     - 20
   * - 47.7
     - ``u_banks.read_register[173]``
     - ``u_splitter.g_buffer[0].buffer_first_key[26]``
     - 19
   * - 49.5
     - ``u_splitter.split_buffer``
     - ``u_order_queue.count[2]``
     - 20

The clock tree stage then built 511 buffers with 215 to 234 ps of latency and 18.5 ps of skew, and
hold repair added 601 buffers, whose placement was not broken down. Setup after the tree is
7.4 ps. Its worst paths start at ``scan_en``, whose 725 ps input budget reaches all
8,642 scan enables in the flow's constraints, which leave ``scan_en`` free. In the functional
mode it is constant, so these paths bind only the shift mode, which runs at 100 MHz. The
functional paths kept their slack.

The four chains hold 2,160 or 2,161 registers each, with 2,746 to 3,161 um of wire between them.
Nothing has been routed, and the timing rests on estimated wires and on the typical-only macro
models, so these figures are estimates.
