Hold buffers and the partition outline
======================================

The routed partition of run 24 filled 59.0% of its core against 56%, and placed 32,120 cells from
23,801 synthesized. Every buffer in a partition stands four times in the die and 96 times in the
GPU, so the buffers were counted by kind and cause before the outline was touched. The census
(``make buffers``, ``flow/common/buffer_census.tcl``) follows each repair buffer's chain back to a
port or a cell and forward to the pins that it feeds.

Causes
------

Three causes stood out in the final database of run 24:

- Scan links. The chains were stitched by location before the clock tree existed, so 5,501 of the
  7,995 links joined registers on different leaves. With the 6 ps hold margin, a link whose
  capture register sat on a later leaf got two or three buffers (1,732 in all). A link that stays
  on one leaf meets hold at FF by about 20 ps of its own.
- Port inputs. Every minimum input budget was 0, so each request bit into an input register clocked
  after the mean arrival took buffers (625).
- The scan enable. The flow's constraints leave ``scan_en`` free and timed it at 1,111 ps, which
  neither mode does. The repair then sped up its tree to every scan flop and clock gate with 668
  buffers, and the worst setup endpoint of the global route stage was a clock gate's ``SE`` pin:

  .. code-block:: text

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |    9.534 |        0.0 |      0 | u_splitter.g_buffer\[0\].g_quad\[1\].u_gate.u_icg/SE

Fixes
-----

- ``flow/common/scan_reorder.tcl`` runs once the tree is built. Each chain keeps its registers, its
  first and its last, and takes the others leaf by leaf, the leaves in bands of rows and the
  registers of a leaf by nearest neighbour. Links between leaves fell from 5,501 to 582 in the
  partition and from 5,075 to 428 in the top, for about twice the chain wire (10,730 um to
  20,093 um in the partition). The own scan shift check reads the new chains from the netlist.
- The partition's request, credit and injection inputs have a minimum of 20 ps and its reset 40 ps,
  derived in the budgets document from the top's fastest register, its output inverter and the
  skew between the levels read from the built trees.
- In the flow's constraints only, no path is timed from ``scan_en`` and ``test_mode``. Both modes
  hold them by case analysis, so the flow now times what the two modes time together. The flow's
  unconstrained endpoint check passes the 8,058 pins that the scan controls alone feed. The scan
  enable still gets a buffer tree for its load.
- The outline grows the swapped cells by 8% instead of 5% (``cell_growth``).

Counts
------

Buffers by cause in the final databases, hold and setup repair, counts and area in um2. Runs 24
and 27 are before, runs 28 and 29 after.

.. list-table::
   :header-rows: 1

   * - Cause
     - Partition, run 24
     - Partition, run 28
     - Top, run 27
     - Top, run 29
   * - Hold, scan links
     - 1,732 (128.9)
     - 227 (17.4)
     - 1,809 (138.4)
     - 138 (11.4)
   * - Hold, port inputs
     - 625 (54.9)
     - 172 (14.7)
     - 1,975 (174.5)
     - 2,138 (187.7)
   * - Hold, macro inputs
     - 95 (7.5)
     - 82 (6.7)
     - 12 (0.9)
     - 10 (0.8)
   * - Hold, other paths
     - 1,366 (116.3)
     - 1,313 (108.4)
     - 1,814 (157.6)
     - 1,805 (153.1)
   * - Hold, all
     - 3,818 (307.7)
     - 1,794 (147.1)
     - 5,610 (471.5)
     - 4,091 (352.9)
   * - Setup, from the scan enable
     - 668 (70.0)
     - 449 (39.7)
     - 406 (56.7)
     - 417 (38.8)
   * - Setup, all
     - 1,794 (155.3)
     - 1,813 (138.3)
     - 4,651 (395.4)
     - 4,477 (373.7)

The partition's remaining hold buffers on other paths (1,313) end at register inputs, at
inverters in front of them, and at scan inputs behind an inverter pair that the repair put on a
link. They were not split further. The top's port inputs keep their buffers, mostly on ``sc0_req_data`` and
``sc1_req_data`` (1,717), because the requirements give the sub-core inputs no minimum delay, so
they stay at 0. The setup repair's largest sources besides the scan enable are the splitter's
buffer-select copies (``split_buffer_copy``, 184 buffers), a fan-out that the RTL already splits
eight ways. Neither was changed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Run, stage
     - WNS (ps)
     - TNS (ps)
     - Hold, FF (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - 24, final
     - 22.8
     - 0
     - 6.4
     - 0
     - 0
     - 32,120
     - 59.0%
   * - 28, placement
     - 58.8
     - 0
     - 23.2
     - 0
     - not routed
     - 27,981
     - 55.1%
   * - 28, clock tree
     - 42.0
     - 0
     - 6.0
     - not run
     - not routed
     - 29,743
     - 56.5%
   * - 28, global route
     - 37.8
     - 0
     - 6.7
     - 0 (103%)
     - not routed
     - 29,997
     - 56.7%
   * - 28, final
     - 54.9
     - 0
     - 6.3
     - 0
     - 0
     - 29,997
     - 56.7%
   * - 29 (top), final
     - 61.5
     - 0
     - 12.7
     - 0 (125%)
     - 0
     - 43,692
     - 73.5%

The partition's core is now 139.81 x 101.52 um (1.377:1) in a die of 140.67 x 102.60 um
(14,433 um2, within the goal of 14,950 um2), and the top's die 325.73 x 270.54 um (88,122 um2,
1.204:1, within 91,500 um2) with channels of 7.94 um. The sign-off run of the partition on this
layout read setup +67.0 ps at SS and hold +8.6 ps at FF.

Placed cells for the whole unit are 43,692 at the top and 4 x 29,997 in the partitions, 163,680
in all, against the requirements' estimate of about 104,000. Synthesis gives 23,840 and 4 x 23,801
(119,044), and the rest are taps, the clock trees and the repair buffers above.

Budgets from the built top
--------------------------

The flat timing check then held every copy to its port budgets, and the planned budgets failed on
the built top (see the budgets document). Runs 30 to 32 took the budgets from the built tops and
gave the functional outputs a minimum of -45 ps. In the final layouts of run 32 the partition has
2,549 hold buffers, 359 of them at its outputs for the new minimum, 191 behind its inputs, 174 on
scan links and 36 at macro inputs. The rest (1,789) sit on register-to-register paths, more than
in run 28 because synthesis and placement moved with the new constraints. The top has 2,827,
1,741 of them behind the sub-core inputs and 73 on scan links. Run 32 fills 57.2% of the
partition's core (die 140.56 x 102.60 um, 14,422 um2) and places 30,822 cells in the partition
and 42,043 at the top, 165,331 for the whole unit.

.. list-table::
   :header-rows: 1

   * - Buffers, run 32
     - Partition
     - Top
   * - Hold, all
     - 2,549 (201.4 um2)
     - 2,827 (251.6 um2)
   * - Setup, all
     - 1,969 (161.5 um2)
     - 4,405 (352.8 um2)
   * - Setup, scan enable tree
     - 422 (40.1 um2)
     - 260 (21.0 um2)
