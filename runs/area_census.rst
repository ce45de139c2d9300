Area census of release 1.0
==========================

Every square micron of the unit repeats in each of the 96 shader cores, so release 1.1 must bring
the die to at most 85,000 um2, with the outline kept at 1.19 to 1.21:1 and every channel at most
8 um. This record counts where the 88,122 um2 of release 1.0 go and sizes each way of saving some.

The figures come from the layouts of the release run (run 33 in "Layout runs", which made the
layouts of run 32 again). ``make census`` runs ``flow/common/area_census.tcl`` on the floorplan
database of each level, which holds the synthesized netlist with the scan flops swapped in, and on
its final database, and ``flow/common/buffer_census.tcl`` on the final databases. The reports go
to ``build/census``. The figures below were printed by::

   make census CENSUS_BUILD=<build folder of the release run> CENSUS_CUTS=132.25

Before it sizes any candidate, the script rebuilds the partition's core from its synthesized cells
and the top's die from the settings in ``flow/cst_top``, and it stops where either differs from
the database. Both matched.

Die by region
-------------

The band and the three channels are counted across the whole width, so the queue macros and the
port logic level with the band fall in the band. The strips are the die edge to the partitions
beside each row of partitions. Cells are the top's own, taps included.

====================  ===========================  ==========  =====  ============================
Region                Size (um)                    Area (um2)  Share  Top cells (um2)
====================  ===========================  ==========  =====  ============================
Partitions            4 x 140.562 x 102.600        57,686.6    65.5%  none
Band                  325.728 x 56.160             18,292.9    20.8%  35,809 (5,744.6)
Strips, south row     (18.576 + 18.414) x 102.600  3,795.2     4.3%   1,883 (77.6)
Strips, north row     (18.576 + 18.414) x 102.600  3,795.2     4.3%   1,686 (58.8)
South channel         325.728 x 7.560              2,462.5     2.8%   504 (39.8)
Middle channel        7.614 x 2 x 102.600          1,562.4     1.8%   2,137 (134.1)
North channel         325.728 x 1.620              527.7       0.6%   24 (0.7)
Die                   325.728 x 270.540            88,122.5    100%   42,043 (6,055.6)
====================  ===========================  ==========  =====  ============================

The south channel holds the 104 south pins, 34 of the register slave's 58 registers, three
synchronizer flops, one register of ``u_reg_core`` and 222 cells without a module path. The strips outside the band are about 2% full and the
channels under 9%, so none of them is sized by cells.

Band tracks
-----------

A vertical cut through the 56.16 um band crosses 1,455 M2, 1,170 M4 and 877 M6 tracks. The rails
take about 200 M2 tracks and the supply straps 120 M6 tracks, and M4 carries no strap. Wires are
the routed horizontal segments whose centre line crosses the cut, joined per net and track. The
cut at x = 132.250 um runs through the tightest gcell of the global route, (131.1, 136.8) to
(133.4, 139.1) um beside the ownership table, where demand was 121% of what detailed routing fills
with ease. The busiest cuts were searched on a 1 um grid between the outer edges of the
partitions. Use is of the free tracks, and height is wires times the layer's pitch.

=======================  =======  ===================  ===================  ===================
Cut                      x (um)   M2 wires, use,       M4 wires, use,       M6 wires, use,
                                  height (um)          height (um)          height (um)
=======================  =======  ===================  ===================  ===================
Die centre               162.864  516, 41%, 18.6       602, 51%, 28.9       600, 79%, 38.4
Tightest gcell           132.250  461, 37%, 16.6       713, 61%, 34.2       536, 71%, 34.3
Busiest on M2            135.500  603, 48%, 21.7       656, 56%, 31.5       582, 77%, 37.2
Busiest on M4            165.500  398, 32%, 14.3       762, 65%, 36.6       573, 76%, 36.7
Busiest on M6            168.500  499, 40%, 18.0       670, 57%, 32.2       600, 79%, 38.4
=======================  =======  ===================  ===================  ===================

M6 binds. Its wires alone need 38.4 um of the band, or 44.5 um once the straps take their share,
and it is 79% used where it is busiest. M4 has a third of its tracks left. The band's rows hold
5,745 um2 of cells in 18,293 um2, so cells do not set its height either.

Cells by kind
-------------

Synthesized counts are those of the floorplan databases. Combinational logic at the top grows by
the 150 tie cells that placement adds, and the partition's loses 60 cells in repair.

============================  ==================  ==================  ==================  ==================
Kind                          Partition, synth.   Partition, routed   Top, synth.         Top, routed
============================  ==================  ==================  ==================  ==================
Registers                     7,995 (2,914.2)     7,995 (2,918.5)     9,223 (3,361.8)     9,223 (3,415.4)
Clock gates                   63 (16.5)           63 (31.4)           70 (18.4)           70 (30.6)
Combinational logic           15,651 (1,726.5)    15,591 (1,729.8)    14,541 (1,429.8)    14,691 (1,445.9)
Clock tree buffers                                424 (74.8)                              491 (86.9)
Hold buffers                                      2,549 (201.4)                           2,827 (251.6)
Setup buffers                                     1,969 (161.5)                           4,405 (352.8)
Port buffers                                      392 (29.5)                              804 (70.3)
Electrical repair buffers                         3 (0.3)                                 2,716 (203.3)
All but taps                  23,709 (4,657.3)    28,986 (5,147.2)    23,834 (4,809.9)    35,227 (5,856.8)
Taps                          1,836 (53.5)        1,836 (53.5)        6,816 (198.8)       6,816 (198.8)
============================  ==================  ==================  ==================  ==================

Counts with area in um2. The unit places 4 x 28,986 + 35,227 = 151,171 cells, and 165,331 with
taps. The top's electrical repair is mostly the 2,654 slew buffers (198.8 um2) that the repair on
the routed database puts on nets into and over the partitions.

Cells by unit
-------------

Synthesis keeps the module path only in the names of registers, clock gates and tie cells. Every
combinational gate is named by a number, and clock tree and repair buffers by the step that made
them. None of these could be given to a unit by its name. They are 20,871 cells (2,194.8 um2) in
the routed partition and 25,786 (2,404.4 um2) at the routed top, of which the combinational logic
is 15,534 cells (1,727.3 um2) and 14,543 cells (1,439.4 um2). The units below therefore carry only
their registers, clock gates and tie cells, on the routed databases.

===================================  ========================  ===========  ===========
Unit                                 Registers (um2)           Gates        Other named
===================================  ========================  ===========  ===========
``u_splitter``                       4,517 (1,647.8)           24           0
``u_reconv_table``                   959 (349.6)               19           49
``u_banks``                          574 (210.5)               3            7
``u_stack_pointers``                 512 (186.6)               0            0
``u_output``                         507 (184.8)               5            0
``u_op_control``                     333 (121.4)               4            1
``u_order_queue``                    311 (113.4)               8            0
Partition input register             282 (104.4)               0            0
``g_strip`` (both strips)            4,472 (1,637.3)           54           145
``g_ingress`` (four ports)           2,144 (783.0)             8            0
``u_ownership``                      1,132 (437.6)             4            3
``g_xbar`` (four crossbars)          1,096 (418.7)             4            0
``u_reg_core``                       315 (115.4)               0            0
``u_reg_slave``                      58 (21.1)                 0            0
Reset synchronizers (three)          6 (2.2)                   0            0
===================================  ========================  ===========  ===========

The first eight rows are the partition's, the rest the top's.

Repair buffers by cause
-----------------------

The buffer census follows each buffer's chain back to a port or a cell and forward to the pins it
feeds. It now counts the routed repair's slew buffers too, and gives chains that end on a partition
pin or an output port a class of their own. Counts with area in um2. At the top, 1,766 of the hold
buffers on input ports sit behind the sub-core request inputs, which have no minimum input delay.

====================================  ==================  ==================
Cause                                 Partition           Top
====================================  ==================  ==================
Hold, register paths                  1,789 (142.8)       969 (87.5)
Hold, input ports                     191 (15.2)          1,778 (158.0)
Hold, partition outputs               359 (27.7)
Hold, scan links                      174 (12.9)          73 (5.5)
Hold, macro inputs                    36 (2.9)            7 (0.6)
Setup, register paths                 1,530 (120.4)       2,227 (181.2)
Setup, sub-core request inputs                            942 (76.2)
Setup, scan enable tree               422 (40.1)          645 (50.8)
Setup, output ports                                       380 (27.7)
Setup, partition inputs                                   188 (14.8)
Setup, other                          17 (0.9)            23 (1.8)
Slew, register paths                                      1,785 (134.3)
Slew, sub-core request inputs                             515 (38.2)
Slew, scan controls                                       226 (16.8)
Slew, other                           3 (0.3)             128 (9.5)
Long wires                                                62 (4.5)
====================================  ==================  ==================

Partition rows
--------------

The partition's core is 139.698 x 101.520 um. Its bank stacks are 84.096 um high and stand flush
with the north edge, which leaves 17.41 um of rows south of them for the pin field's input and
output registers. Those rows are 34.8% full (847 um2 of cells and taps in 2,432 um2 of rows and
halos), and the rows between the stacks 49.3%. The height is therefore set by the area sized at
56% and the aspect, not by the stacks. At 1.38:1 the area needs 101.37 um and gets 101.52 um. At
the specification's limit of 1.4:1 it needs 100.64 um and gets 100.98 um, one row pair lower, and
the core is 1.391:1. Content then moves the outline one row pair at a time. The first pair below
100.98 um takes 29.5 um2 less synthesized cell area, and each further pair about 78 um2.

Candidates
----------

Each die below is sized by the floorplan arithmetic of both levels. One micron of die height is
worth about 650 um2, because the width follows the height at 1.2:1 while the strips stay wider than
their 12 um floor.

====  =================================  ===================  =====  ==========  ======  ==================================
No.   Candidate                          Die (um)             Ratio  Area (um2)  Saving  Cost and risk
====  =================================  ===================  =====  ==========  ======  ==================================
1     South channel 7.56 to 1.62 um      318.384 x 264.600    1.203  84,244.4    3,878   No latency. AHB-Lite slack about
                                                                                         540 ps. Pins in the middle
                                                                                         channel. Low risk.
2     Partition at 1.40:1                324.000 x 269.460    1.202  87,305.0    817     No latency. New partition layout
                                                                                         and budgets. Medium risk.
3     Partition content, one row pair    323.136 x 268.380    1.204  86,723.2    1,399   With 2, and 29.5 um2 less
      at 1.40:1                                                                          synthesized area. RTL change.
                                                                                         Medium risk.
4     Band 2.16 um lower                 323.136 x 268.380    1.204  86,723.2    1,399   M6 at 82% where busiest. High
                                                                                         risk.
5     Band 5.40 um lower                 318.816 x 265.140    1.202  84,530.9    3,592   M6 at 88% where busiest. Too
                                                                                         high a risk.
6     Top's registers                    325.728 x 270.540    1.204  88,122.5    0       No die area.
1, 2  South channel and aspect           317.088 x 263.520    1.203  83,559.0    4,563
1-3   As 1 and 2, one row pair less      316.224 x 262.440    1.205  82,989.8    5,133
1, 4  South channel and band             315.792 x 262.440    1.203  82,876.5    5,246
====  =================================  ===================  =====  ==========  ======  ==================================

South channel. The north channel is already 1.62 um, the smallest gap that the partition halo and
the core margin leave, and it holds no rows. The south channel can shrink to the same. Its pins
stay on the south edge, as the requirements ask, but must then lie within the middle channel,
since the partitions block M5 above them. The register slave's registers and the AHB-Lite logic
move into the middle channel, which is 9% full. The register slave is not on any return path, so
latency does not change, and its AHB-Lite paths had +555.9 ps at SS in the release layout.

Partition aspect. Going from 1.38:1 to 1.40:1 saves one row pair in each partition, 1.08 um of die
height. The area, the utilization and the pin field stay, the rows south of the banks lose
0.54 um, and each partition grows 0.756 um wider, which the strips take up.

Partition content. The census names no content to take out. Of the partition's 4,657 um2 of
synthesized cells, 2,914 um2 are registers and 1,647 um2 of those sit in the splitter, whose two
frame buffers the throughput needs. The reconvergence table already has the smallest entry count
that the architects accept. Any such change is a change of the RTL, which needs new synthesis,
equivalence and testbench runs.

Band. The band's height is set by its wires. Lowering it by 2.16 um takes M6 from 79% to 82% of
its free tracks where it is busiest, and by 5.40 um to 88%. If its demand stayed, the 121% gcell
beside the ownership table would rise to about 126% and 134% (an estimate from the height alone).
The request buses in the band are a known timing risk of the design, so this candidate is kept in
reserve.

Top's registers. The top's 9,223 registers are 58% of its routed cell area, but the die is set by
the two partition heights, the band and the channels, none of which depends on the top's cells.
Removing registers saves no die area. It leaves room under the top's cell count.

Trial layouts
-------------

Candidates 1 and 2 were laid out through the flow's final stage in a scratch copy of the flow,
with the release netlists and constraints, and are recorded as runs 35 to 37. Run 35 is the top with candidate 1 around the
release partition. Run 36 is the partition at 1.40:1, and run 37 the top with candidates 1 and 2
around it. An unchanged copy run the same way gave the release top again (setup +71.3 ps, hold
+13.4 ps, 121%). For candidate 1 the copy set ``south_channel`` to 2.0 and held the south
pins to the middle channel, where the pin placer put 58 of them on M5 and 46 on M7 (60 and 44 in
run 37). The floorplan check passed on run 35 (39 checks).

=========================  ===================  ==========  =========  ========  ========  ====  ======  ======
Layout                     Die (um)             Area (um2)  Setup WNS  Hold WNS  Tightest  DRC   Placed  Hold
                                                            (ps)       (ps)      gcell           cells   buffers
=========================  ===================  ==========  =========  ========  ========  ====  ======  ======
Partition, release         140.562 x 102.600    14,421.7    +7.7       +10.1     101%      0     28,986  2,549
Partition at 1.40:1 (36)   141.318 x 102.060    14,422.9    +19.4      +10.8     121%      0     28,665  2,378
Top, release               325.728 x 270.540    88,122.5    +71.3      +13.4     121%      0     35,227  2,827
Top, candidate 1 (35)      318.384 x 264.600    84,244.4    +86.0      +9.8      115%      0     37,124  4,781
Top, candidates 1, 2 (37)  317.088 x 263.520    83,559.0    +75.1      +12.2     117%      0     36,916  4,446
=========================  ===================  ==========  =========  ========  ========  ====  ======  ======

Setup and hold are the flow's own figures at SS and FF on its extracted wires. The partition at
1.40:1 routes at 57.05% (57.2% in release 1.0), and its rows south of the banks are 35.6% full.
Its tightest gcell, over the table's register file, rose from 101% to 121%. Both trial tops
carry about 1,600 to 1,950 more hold buffers than the release top, on the sub-core request inputs
(2,528 and 2,605 against 1,766) and on register paths. They cost no die area, but the cause was not
found, and the top's tree and hold margin need a look when release 1.1 is laid out.

Recommendation
--------------

Candidates 1 and 2 together reach 83,559 um2 at 1.203:1, with channels of 1.62 um south, 7.722 um
between the columns and 1.62 um north, and strips of 13.39 um. That is 1,441 um2 under the target.
The partition may then grow by up to about 129 um2 of synthesized cells, one more row pair, and
stay at 84,359 um2. A second pair gives 85,162 um2. Candidate 1 alone reaches 84,244 um2 and
keeps 756 um2 in hand. Neither candidate changes the RTL or the latency. In the flow they need
the following.

- In ``flow/cst_top/setup.tcl``, ``south_channel`` goes from 8.0 to 2.0, as ``north_channel``.
- In ``flow/cst_top/floorplan.tcl``, the south pins' region takes the middle channel's own span,
  ``east_x - west_x - partition_width`` wide and centred between the columns, instead of 16 um
  around the die centre. The pins stay on M5 and M7.
- In ``flow/cst_bank_group/setup.tcl``, ``target_aspect`` goes from 1.38 to 1.40.
- The partition's port budgets are taken again from the new top, as for runs 30 to 32. Both levels
  then go to sign-off, and the south channel of the plan and of the floorplan note is brought up
  to date.

The floorplan check already allows these outlines.

Not measured
------------

No sign-off, flat timing, static IR drop or port budget check was run on the trial layouts, and
their partition budgets are still those derived from the release top. The combinational logic and
the buffers could not be given to units by name. The band's tightest gcell at a lower band is
estimated from the height, not routed.
