Layout runs
===========

Each row is one run of the layout flow, at SS with the flow's constraints (``scan_en`` and
``test_mode`` left free, and from run 28 on no path timed from them), 5% derates and the clock
uncertainty. Before the clock tree the clocks are
ideal, so hold is only a first reading. Runs 1 to 13 were not routed and have no DRC count. In
those runs the overflow column comes from the router's own check of a copy of the placement: the
tracks over 115% of what detailed routing fills with ease, and the gcell edges that lack tracks.
The flow now routes the saved placement globally instead and counts the congested gcells of its
report (``congested_gcells`` in the stage's figures), which was 0 at both levels for runs 10 and
12. The partition from run 14 on and the top from run 25 on are timed at SS and FF together from
the clock tree on, and the hold column gives the worse of the two (FF); after detailed routing the
figures come from the flow's own extraction, and the overflow column gives the congested gcells
of the global route with the demand of its tightest gcell in brackets. DRC counts the router's
violations. Area is the core's outline and its utilization by cells, taps and macros. The
functional WNS holds ``scan_en`` and ``test_mode`` low, as the functional mode does.

The first four rows ran on netlists synthesized from the RTL as it stood before its first commit
(37,207 cells in the partition), the others on the committed flow's own netlists.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Functional WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - top
     - clock tree, views of the placed partition
     - -2,455.9
     - -1,423,494.8
     - -1,035.3
     - not measured
     - not run
     - not routed
     - 345.2 x 286.7 um
     - Top clock tree on the partition's placed views
   * - 2
     - top
     - clock tree, views of the partition with its tree
     - -52.8
     - -2,353.9
     - 16.5
     - not measured
     - not run
     - not routed
     - 345.2 x 286.7 um
     - Top clock tree on the partition's placed views
   * - 3
     - top
     - placement, ports beside the queues
     - 41.2
     - 0
     - 27.3
     - not measured
     - 184 tracks, 16 edges
     - not routed
     - 345.2 x 286.7 um
     - Top sub-core pins beside the queue macros
   * - 4
     - top
     - placement, ports north and south of the queues
     - 62.8
     - 0
     - 25.2
     - not measured
     - 0 tracks, 0 edges
     - not routed
     - 345.2 x 286.7 um
     - Top sub-core pins beside the queue macros
   * - 5
     - partition
     - placement
     - 43.8
     - 0
     - 17.2
     - not measured
     - 0 tracks, 0 edges
     - not routed
     - 141.16 x 103.14 um, 56.3%
     - First placement of the bank group
   * - 6
     - partition
     - clock tree
     - 7.4
     - 0
     - 12.7
     - not measured
     - not run
     - not routed
     - 141.16 x 103.14 um, 57.2%
     - First placement of the bank group
   * - 7
     - top
     - placement, stopped by its checks
     - 64.1
     - 0
     - 13.2
     - not measured
     - 56 tracks, 0 edges
     - not routed
     - 328.75 x 272.70 um
     - Top placement stopped on the reset inputs
   * - 8
     - top
     - placement
     - 74.1
     - 0
     - 40.1
     - not measured
     - 3 tracks, 0 edges
     - not routed
     - 328.75 x 272.70 um
     - Top placement stopped on the reset inputs
   * - 9
     - top
     - clock trees
     - -38.9
     - -1,283.0
     - 13.5
     - not measured
     - not run
     - not routed
     - 328.75 x 272.70 um
     - Top placement stopped on the reset inputs
   * - 10
     - partition
     - placement
     - 66.9
     - 0
     - 14.5
     - 68.0
     - 0 tracks, 0 edges
     - not routed
     - 141.05 x 103.14 um, 56.3%
     - Functional timing of the scan controls
   * - 11
     - partition
     - clock tree
     - 27.8
     - 0
     - 12.6
     - 27.8
     - not run
     - not routed
     - 141.05 x 103.14 um, 57.2%
     - Functional timing of the scan controls
   * - 12
     - top
     - placement
     - 70.7
     - 0
     - 21.1
     - 70.7
     - 7 tracks, 0 edges
     - not routed
     - 328.75 x 272.70 um
     - Functional timing of the scan controls
   * - 13
     - top
     - clock trees
     - -52.7
     - -2,137.3
     - 12.2
     - 59.3
     - not run
     - not routed
     - 328.75 x 272.70 um
     - Functional timing of the scan controls
   * - 14
     - partition
     - detailed route, banks of a stack abutted
     - 36.0
     - 0
     - 6.2
     - not kept
     - 0 (93%)
     - 2
     - 138.08 x 100.98 um, 59.1%
     - Routing the bank group
   * - 15
     - partition
     - final, macro clocks behind clock gates
     - 31.3
     - 0
     - 7.6
     - 67.8
     - 0 (86%)
     - 0
     - 138.08 x 100.98 um
     - Macro clocks on the register tree
   * - 16
     - partition
     - final, macro clocks on the nearest register's leaf
     - 28.4
     - 0
     - 7.1
     - 28.4
     - 0 (88%)
     - 0
     - 138.08 x 100.98 um
     - Macro clocks on the register tree; Static drop at the table's register file
   * - 17
     - partition
     - final, table straps every 1.08 um
     - 30.6
     - 0
     - 8.7
     - 30.6
     - 0 (88%)
     - 0
     - 138.08 x 100.98 um, 59.9%
     - Static drop at the table's register file; Hold margin of the bank group
   * - 18
     - partition
     - final, hold margin 6 ps
     - 39.8
     - 0
     - 5.0
     - 39.8
     - 0 (89%)
     - 0
     - 138.08 x 100.98 um, 59.4%
     - Hold margin of the bank group
   * - 19
     - partition
     - final, core straps aligned to the table
     - 23.5
     - 0
     - 6.4
     - 41.8
     - 0 (90%)
     - 0
     - 138.08 x 100.98 um, 59.7%
     - Static drop at the table's register file
   * - 20
     - partition
     - placement
     - 43.1
     - 0
     - 15.9
     - 47.3
     - 0
     - not routed
     - 138.08 x 100.98 um, 56.1%
     - Sign-off of the routed bank group
   * - 21
     - partition
     - clock tree, a buffer for each macro clock pin
     - 8.1
     - 0
     - 6.3
     - 26.7
     - not run
     - not routed
     - 138.08 x 100.98 um, 58.6%
     - Macro clocks on the register tree
   * - 22
     - partition
     - global route
     - 10.4
     - 0
     - 7.6
     - 18.4
     - 0 (88%)
     - not routed
     - 138.08 x 100.98 um, 59.0%
     - Sign-off of the routed bank group
   * - 23
     - partition
     - detailed route
     - 22.8
     - 0
     - 6.4
     - 42.1
     - 0 (88%)
     - 0
     - 138.08 x 100.98 um, 59.0%
     - Sign-off of the routed bank group
   * - 24
     - partition
     - final, filled, GDS and views
     - 22.8
     - 0
     - 6.4
     - 42.1
     - 0 (88%)
     - 0
     - 138.08 x 100.98 um, 59.0%
     - Sign-off of the routed bank group
   * - 25
     - top
     - final and GDS, queue clocks on their gates
     - 52.4
     - 0
     - 12.5
     - 52.4
     - 0 (117%)
     - 0
     - 323.57 x 268.38 um, 72.9%
     - Clock trees and routing of the top
   * - 26
     - top
     - final and GDS, port buffers kept
     - 71.3
     - 0
     - 10.7
     - 94.4
     - 0
     - 0
     - 323.57 x 268.38 um
     - Clock trees and routing of the top; Static drop of the top
   * - 27
     - top
     - final and GDS, M7 every 5.4 um and M8 every 10.8 um, whole sign-off
     - 58.2
     - 0
     - 10.6
     - 67.8
     - 0 (122%)
     - 0
     - 323.57 x 268.38 um, 73.1%
     - Static drop of the top; Sign-off of the routed top
   * - 28
     - partition
     - final, GDS and views: chains by clock leaf, minimum input budgets, outline on the routed area
     - 54.9
     - 0
     - 6.3
     - 54.9
     - 0 (103%)
     - 0
     - 139.81 x 101.52 um, 56.7%
     - Hold buffers and the partition outline
   * - 29
     - top
     - final and GDS around the views of run 28, chains by clock leaf
     - 61.5
     - 0
     - 12.7
     - 61.5
     - 0 (125%)
     - 0
     - 324.86 x 269.46 um, 73.5%
     - Hold buffers and the partition outline
   * - 30
     - both
     - final and GDS, port budgets from the top of run 29, minimum output -30 ps
     - 8.7 (partition), 85.9 (top)
     - 0
     - 10.7, 12.3
     - 8.7, 85.9
     - not kept
     - 0
     - 139.91 x 101.52 um, 57.0%
     - Hold buffers and the partition outline
   * - 31
     - both
     - final and GDS, minimum output -45 ps
     - 9.8, 67.7
     - 0
     - 9.7, 12.7
     - 9.8, 67.7
     - not kept
     - 0
     - not kept
     - Hold buffers and the partition outline
   * - 32
     - both
     - final and GDS, port budgets from the worst of runs 29 to 31 with 30% on top
     - 7.7, 71.3
     - 0
     - 10.1, 13.4
     - 7.7, 71.3
     - not kept
     - 0
     - 139.70 x 101.52 um, 57.2%; top 324.86 x 269.46 um, 73.4%
     - Hold buffers and the partition outline
   * - 33
     - both
     - release run: make signoff from a clean checkout of 245ca0a, the layouts of run 32 again, whole sign-off of both levels
     - 7.7, 71.3 (sign-off 26.3, 78.5)
     - 0
     - 10.1, 13.4 (sign-off 5.8, 12.9)
     - 7.7, 71.3
     - 0 (101%), 0 (121%)
     - 0
     - 139.70 x 101.52 um, 57.2%; top 324.86 x 269.46 um, 73.4%
     - Hold buffers and the partition outline; Flat timing; Area census of release 1.0
   * - 34
     - both
     - release run of 1.0.1: make signoff SIGNOFF_FLAGS=--release from a clean clone of a2ae7f8 beside the project's checkout, whole sign-off of both levels under the release bars, own checks and view checks
     - 7.7, 71.3 (sign-off 26.3, 78.5)
     - 0
     - 10.1, 13.4 (sign-off 5.8, 12.9)
     - 7.7, 71.3
     - 0 (101%), 0 (121%)
     - 0
     - 139.70 x 101.52 um, 57.2%; top 324.86 x 269.46 um, 73.4%
     - Top timing views against the sign-off timer
   * - 35
     - top
     - final, trial around the partition of run 33: south channel 1.62 um, south pins in the middle channel, settings not committed
     - 86.0
     - 0
     - 9.8
     - 86.0
     - 0 (115%)
     - 0
     - 317.52 x 263.52 um, 76.9%
     - Area census of release 1.0
   * - 36
     - partition
     - final and views, trial at 1.40:1, settings not committed
     - 19.4
     - 0
     - 10.8
     - 19.4
     - 0 (121%)
     - 0
     - 140.45 x 100.98 um, 57.1%
     - Area census of release 1.0
   * - 37
     - top
     - final, trial around the partition of run 36: south channel 1.62 um, south pins in the middle channel, settings not committed
     - 75.1
     - 0
     - 12.2
     - 75.1
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um, 77.6%
     - Area census of release 1.0
   * - 38
     - both
     - final and GDS, release 1.1: top RTL with 21,437 cells, south channel 1.62 um, partition at 1.40:1, whole sign-off of both levels; flat timing fails 2 port groups
     - 19.4, 86.6 (sign-off 38.3, 91.6)
     - 0
     - 10.8, 10.2 (sign-off 9.3, 10.8)
     - 19.4, 86.6
     - 0 (121%), 0 (116%)
     - 0
     - 140.45 x 100.98 um, 57.05%; top 316.22 x 262.44 um, 77.0%
     - Layout of release 1.1
   * - 39
     - top
     - final, crossbar fences whose flops the scan swap dropped
     - 33.0
     - 0
     - 11.2
     - 33.0
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um
     - Layout of release 1.1
   * - 40
     - top
     - final, crossbar fences holding their flops; flat timing fails the release report of u_bank_group2
     - 21.3
     - 0
     - 11.0
     - 21.3
     - 0 (115%)
     - 0
     - 316.22 x 262.44 um
     - Layout of release 1.1
   * - 41
     - both
     - final, release report budget 275 ps; flat timing passes, partition routed over 57.2%
     - 9.1, 99.4
     - 0
     - 7.8, 10.5
     - 9.1, 99.4
     - 0 (121%), 0 (117%)
     - 0
     - 140.45 x 100.98 um, 57.31%
     - Layout of release 1.1
   * - 42
     - both
     - final and GDS, partition sized on 9% growth, top synthesized again against its views; flat timing fails the responses of u_bank_group1 (632.1 of 625 ps)
     - 20.4, 75.5
     - 0
     - 10.3, 10.6
     - 20.4, 75.5
     - 0 (106%), 0 (119%)
     - 0
     - 141.26 x 100.98 um, 56.6%; top 316.22 x 262.44 um
     - Layout of release 1.1
   * - 43
     - both
     - final and GDS, receive FIFOs and credit registers fenced with the crossbars; flat timing passes; whole sign-off of both levels with the record renewed; the top fails crossings (scan chain 4 ends on a synchronizer's first stage)
     - 20.4, 10.9 (sign-off 43.7, 37.8)
     - 0
     - 10.3, 11.7 (sign-off 9.8, 8.7)
     - 20.4, 10.9
     - 0 (106%), 0 (117%)
     - 0
     - 141.26 x 100.98 um, 56.6%; top 316.22 x 262.44 um, 77.4%
     - Layout of release 1.1
   * - 44
     - top
     - final and GDS, the scan stitch follows inverters to find a synchronizer's first stage; flat timing passes; the recorded figures renewed by a run of the checks that give them
     - 19.9 (sign-off 43.1)
     - 0
     - 11.9 (sign-off 11.5)
     - 19.9
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um
     - Layout of release 1.1
   * - 45
     - both
     - release run of 1.1: make signoff SIGNOFF_FLAGS=--release from a clean clone of d86d9b7 beside the project's checkout, the layouts of runs 43 and 44 again, whole sign-off of both levels under the release bars, own checks and view checks
     - 20.4, 19.9 (sign-off 43.7, 43.1)
     - 0
     - 10.3, 11.9 (sign-off 9.8, 11.5)
     - 20.4, 19.9
     - 0 (106%), 0 (117%)
     - 0
     - 141.26 x 100.98 um, 56.6%; top 316.22 x 262.44 um, 77.5%
     - Layout of release 1.1
   * - 46
     - both
     - release run of 1.2: make signoff SIGNOFF_FLAGS=--release from a clean clone of 15458c2 beside the project's checkout, the 1.1 flow with spare cell groups laid after global placement (315 in the partition, 615 in the top), whole sign-off of both levels under the release bars, own checks and view checks
     - 22.2, 36.1 (sign-off 38.3, 49.5)
     - 0
     - 9.0, 12.0 (sign-off 10.2, 9.9)
     - 22.2, 36.1
     - 0 (103%), 0 (116%)
     - 0
     - 141.26 x 100.98 um, 56.7% (56.5% without spares); top 316.22 x 262.44 um, 77.4%
     - Spare cells and the metal-only ECO
   * - 47
     - top
     - metal-only ECO of release 1.2.1 on run 46's routed top: RECONV_CTRL and the HOLD_OFF mask from 21 spare cells, 7 pins moved, 20 new nets, 25 nets rerouted, 450.9 um of wire; no cell added, removed, moved or resized
     - 36.1 (new paths 276.1)
     - 0
     - 12.0 (new paths 26.0)
     - 36.1
     - 0 (ECO route)
     - 0
     - 316.22 x 262.44 um, 77.4%
     - Spare cells and the metal-only ECO
   * - 48
     - top
     - 6_final: the fold-in of release 1.2.1's RTL with the flow of 1.2 (the base of the bus plan's comparison)
     - 36.7
     - 0
     - 8.1
     - 36.7
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 49
     - top
     - 6_final: as 48 with the routed repair's crosstalk cure off
     - 82.8
     - 0
     - 13.3
     - 82.8
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 50
     - top
     - 5_2_route failed: stage repeaters only, request data held to M6-M7, placement without buffers
     -
     -
     -
     -
     - 0
     - 78,398
     - 316.22 x 262.44 um
     - Buses of the band
   * - 51
     - top
     - 6_final: request data on M4-M7, cure off
     - 109.7
     - 0
     - 5.7
     - 109.7
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 52
     - top
     - 6_final: as 51 with the cure on
     - 1.9
     - 0
     - 5.2
     - 1.9
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 53
     - top
     - 6_final: a repeater beside every bus driver, placement in two passes, cure on
     - 15.1
     - 0
     - 6.7
     - 15.1
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 54
     - top
     - 6_final: stock placement, cure off, repair at a 64% slew margin
     - 114.4
     - 0
     - 11.8
     - 114.4
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 55
     - top
     - 6_final: 53 with the cure off and the slew margin
     - 133.8
     - 0
     - 5.2
     - 133.8
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 56
     - top
     - 6_final: placement without buffers, cure off, sharpening after placement
     - 29.2
     - 0
     - 7.7
     - 29.2
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 57
     - top
     - 4_cts failed: the repair refused a buffer in front of a kept repeater (RSZ-3006)
     -
     -
     -
     -
     -
     -
     - 316.22 x 262.44 um
     - Buses of the band
   * - 58
     - top
     - 6_final: every family wire sharpened after each placed stage, layers of the track budget
     - 114.7
     - 0
     - 5.0
     - 114.7
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 59
     - top
     - 6_final: bus wires alone sharpened, stages 175, 140, 105, 105 um
     - 105.9
     - 0
     - 6.3
     - 105.9
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 60
     - top
     - 6_final: band's extracted r and c in the estimates, stages 150, 130, 100, 100 um, target 150 ps
     - 109.2
     - 0
     - 7.2
     - 109.2
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 61
     - top
     - 6_final: as 60 with stages 100, 90, 85, 85 um and target 100 ps
     - 106.6
     - 0
     - 5.3
     - 106.6
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 62
     - top
     - 6_final: as 60 with a sharpening on the routed wires at 110 ps
     - 109.3
     - 0
     - 8.3
     - 109.3
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 63
     - top
     - 6_final: stages 175, 140, 105, 105 um, target 213 ps, routed sharpening
     - 20.2
     - 0
     - 7.0
     - 20.2
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 64
     - top
     - 6_final: as 60 with delay cells for hold
     - 125.9
     - 0
     - 7.9
     - 125.9
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 65
     - top
     - 6_final: as 64 with stages 130, 110, 90, 90 um and target 120 ps
     - 117.0
     - 0
     - 5.8
     - 117.0
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 66
     - top
     - 6_final and sign-off: stages 140, 125, 110, 110 um, target 150 ps, delay cells, routed hold margin 12 ps; SIGNOFF PASS with --record
     - 131.4 (sign-off 136.4)
     - 0
     - 12.2 (sign-off 11.3)
     - 131.4
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 67
     - top
     - 6_final: as 66 with BUFx4 repeaters, stages 125, 115, 105, 105 um
     - 1.9
     - 0
     - 12.0
     - 1.9
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 68
     - top
     - 6_final: as 67 with repeaters from 90 um of reach
     - 127.6
     - 0
     - 12.1
     - 127.6
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 69
     - top
     - 6_final: as 66 with power recovery on the global routes (setup margin 60 ps)
     - 132.9
     - 0
     - 12.3
     - 132.9
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 70
     - top
     - 6_final: as 68 with the same power recovery
     - 131.7
     - 0
     - 12.1
     - 131.7
     - 0
     - 0
     - 316.22 x 262.44 um
     - Buses of the band
   * - 71
     - both
     - release run of 1.3: make signoff SIGNOFF_FLAGS=--release THREADS=6 FLOW_THREADS=6 from a clean clone of 99abf72 beside the project's checkout, 1.2's partition and the top with the bus plan (the same layout as run 66), whole sign-off of both levels under the release bars, own checks and view checks
     - 22.2, 131.4 (sign-off 38.3, 136.4)
     - 0
     - 9.0, 12.2 (sign-off 10.2, 11.3)
     - 22.2, 131.4
     - 0 (103%), 0 (116%)
     - 0
     - 141.26 x 100.98 um, 56.7%; top 316.22 x 262.44 um, 77.5%
     - Buses of the band
   * - 72
     - top
     - 6_final: spare groups sited at 18 um (1.3's drift taken off) and the clock trunk at three times the spacing
     - 8.4
     - 0
     - 12.2
     - 8.4
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 73
     - top
     - 6_final: 1.3 with the clock trunk at three times the spacing
     - 132.8
     - 0
     - 12.2
     - 132.8
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 74
     - top
     - 6_final: spare groups sited at 18 um
     - 12.3
     - 0
     - 12.1
     - 12.3
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 75
     - top
     - 6_final: as 74, hold repair keeping 130 ps of setup
     - 40.0
     - 0
     - 12.2
     - 40.0
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 76
     - top
     - 3_place: spare groups sited after legalizing and the repair; stopped on a kept cell (ODB-0370)
     - -
     - -
     - -
     - -
     - -
     - -
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 77
     - top
     - 4_cts: spare groups sited after legalizing, the repair after them; stopped at the tree on a kept cell (ODB-0362)
     - 109.0 (3_place)
     - 0
     - -8.0 (3_place)
     - 109.0
     - -
     - -
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 78
     - top
     - 6_final: legalized before the spare groups are sited at 23 um
     - 75.3
     - 0
     - 12.2
     - 75.3
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 79
     - top
     - 6_final: 1.3 with clock trunk stages of 50 um at most
     - 99.3
     - 0
     - 12.2
     - 99.3
     - 0 (115%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 80
     - top
     - 6_final: spare groups sited at 23 um
     - 131.8
     - 0
     - 12.1
     - 131.8
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 81
     - top
     - 6_final: spare groups sited at 22 um over the cells and the band's free rows
     - 53.6
     - 0
     - 12.2
     - 53.6
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 82
     - top
     - 6_final: 1.3 with the clock trunk driven by BUFx16f
     - 143.0
     - 0
     - 12.2
     - 143.0
     - 0 (115%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 83
     - top
     - 6_final: 81 with the trunk of 82 and every repair aiming at 130 ps of setup; SIGNOFF PASS, hold +7.3 ps at SS
     - 184.3 (sign-off 205.3)
     - 0
     - 12.1 (sign-off 7.3)
     - 184.3
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 84
     - top
     - 6_final: 83 without the trunk of 82
     - 183.8
     - 0
     - 12.1
     - 183.8
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 85
     - top
     - 6_final: 83 with the routed repair keeping 17 ps of hold; three output budget groups over
     - 184.3 (sign-off 205.3)
     - 0
     - 17.1 (sign-off 14.6)
     - 184.3
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 86
     - top
     - 6_final: 85 with the repair's small inverters behind partition outputs sized to x4; 8,475 buffers
     - 190.5
     - 0
     - 17.1
     - 190.5
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 87
     - top
     - 6_final: 86 with no setup target on the global routes; 8,256 buffers
     - 179.5
     - 0
     - 17.1
     - 179.5
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 88
     - top
     - 6_final: 87 with no setup target before routing, the candidate of 1.3.1; SIGNOFF PASS
     - 133.7 (sign-off 138.7)
     - 0
     - 17.1 (sign-off 15.6)
     - 133.7
     - 0 (114%)
     - 0
     - 316.22 x 262.44 um
     - Coupling estimate and spare reach
   * - 89
     - both
     - release run of 1.3.1: make signoff SIGNOFF_FLAGS=--release THREADS=6 FLOW_THREADS=6 from a clean clone of 38231f6 beside the project's checkout, 1.2's partition and the top of run 88 (the same DEF and netlist), whole sign-off of both levels under the release bars, own checks (the coupling items open) and view checks
     - 22.2, 133.7 (sign-off 38.3, 138.8)
     - 0
     - 9.0, 17.1 (sign-off 10.2, 15.6)
     - 22.2, 133.7
     - 0 (103%), 0 (114%)
     - 0
     - 141.26 x 100.98 um, 56.7%; top 316.22 x 262.44 um, 77.5%
     - Coupling estimate and spare reach
   * - 90
     - partition
     - 6_final of release 1.3.1 repaired under the estimate in a scratch session (setup 10 ps, hold 5 ps, buffers), the changed nets routed; not a flow run
     - 22.2 (estimate +7.7)
     - 0
     - 9.0 (estimate +8.9)
     - 22.2
     - 0 (103%)
     - 0
     - 141.26 x 100.98 um, 56.95% without spares
     - Partition under the coupling estimate
   * - 91
     - partition
     - 6_final: stage 5_4_coupling (margins 10 and 5 ps), spares at 22 um; sign-off reads the request inputs' hold at 4.5 ps
     - 14.4
     - 0
     - 8.1
     - 14.4
     - 0 (109%)
     - 0
     - 141.26 x 100.98 um, 57.12% without spares
     - Partition under the coupling estimate
   * - 92
     - partition
     - 6_final: HB delay cells, hold margin 3 ps, the input ports padded in the same stage; the stage took the scan controls off their false path
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (109%)
     - 0
     - 141.26 x 100.98 um, 56.99% without spares
     - Partition under the coupling estimate
   * - 93
     - partition
     - 6_final: the input ports left to the routed repair at 10 ps of hold
     - 14.1 (sign-off 37.5)
     - 0
     - 12.3 (sign-off 12.1)
     - 14.1
     - 0 (109%)
     - 0
     - 141.26 x 100.98 um, 57.08% without spares
     - Partition under the coupling estimate
   * - 94
     - partition
     - 6_final: the routed repair aims at 25 ps of setup
     - 26.4 (sign-off 49.2)
     - 0
     - 12.2 (sign-off 12.1)
     - 26.4
     - 0 (109%)
     - 0
     - 141.26 x 100.98 um, 57.08% without spares
     - Partition under the coupling estimate
   * - 95
     - top
     - 6_final on the partition of run 94; u_bank_group3's request inputs 18.9 ps after the mean arrival in flat timing, under the 20 ps budget
     - 138.0 (sign-off 143.4)
     - 0
     - 17.1 (sign-off 15.7)
     - 138.0
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 96
     - partition
     - 6_final: spares at 23 um, a clock tree of 6 levels again
     - 25.8 (sign-off 45.0)
     - 0
     - 14.6 (sign-off 14.6)
     - 25.8
     - 0 (109%)
     - 0
     - 141.26 x 100.98 um, 57.25% without spares
     - Partition under the coupling estimate
   * - 97
     - top
     - 6_final on run 96, synthesized against the views of run 94
     - 134.1 (sign-off 134.1)
     - 0
     - 17.1 (sign-off 15.6)
     - 134.1
     - 0 (118%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 98
     - top
     - 5_2_route on run 96, synthesized against its own views: the router stopped after two rounds
     - 144.4
     - 0
     - -4.7
     - 144.4
     - 0 (116%)
     - 61,278
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 99
     - top
     - 6_final: run 98 with the clock nets at the default spacing and the top's setup repaired under the estimate; the boundary paths miss the estimate
     - 145.1 (sign-off 149.7)
     - 0
     - 17.2 (sign-off 13.7)
     - 145.1
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 100
     - partition
     - 6_final: hold padded only at the ends that miss, in both repairs; the release's partition
     - 26.3 (sign-off 46.3)
     - 0
     - 10.3 (sign-off 10.3)
     - 26.3
     - 0 (109%)
     - 0
     - 141.26 x 100.98 um, 56.81% without spares
     - Partition under the coupling estimate
   * - 101
     - top
     - 6_final on run 100, clock nets at the default spacing, the top's setup repaired under the estimate with 783 cells; not signed off
     - 133.0
     - 0
     - 17.1
     - 133.0
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 102
     - top
     - 6_final on run 100 with the tree's rule and no repair under the estimate; three boundary misses; 8,781 buffers
     - 126.0 (sign-off 145.4)
     - 0
     - 16.8 (sign-off 16.0)
     - 126.0
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 103
     - top
     - 6_final: the paths through the partitions' pins repaired under the estimate, margins 10 and 3 ps
     - 131.9 (sign-off 141.2)
     - 0
     - 17.1 (sign-off 16.2)
     - 131.9
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 104
     - top
     - 6_final: the same with 14 ps of hold margin; still three boundary misses
     - 133.1 (sign-off 144.7)
     - 0
     - 17.1 (sign-off 16.2)
     - 133.1
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 105
     - top
     - 6_final: the top's hold repairs pad only the ends that miss, margins 26 and 23 ps at the partitions' pins; the boundary meets the estimate; 6,958 buffers
     - 133.8 (sign-off 138.6)
     - 0
     - 17.1 (sign-off 15.1)
     - 133.8
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 106
     - top
     - 6_final: 105 with the top's own late paths sized under the estimate; the candidate of 1.4; 6,956 buffers
     - 133.9 (sign-off 141.0)
     - 0
     - 17.1 (sign-off 15.2)
     - 133.9
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - Partition under the coupling estimate
   * - 107
     - both
     - release run of 1.4: make signoff SIGNOFF_FLAGS=--release THREADS=6 FLOW_THREADS=6 from a clean clone of d240361 beside the project's checkout, the partition of run 100 and the top of run 106 (the same DEFs), whole sign-off of both levels under the release bars, own checks (the top's coupling items open) and view checks
     - 26.3, 133.9 (sign-off 46.3, 141.0)
     - 0
     - 10.3, 17.1 (sign-off 10.3, 15.2)
     - 26.3, 133.9
     - 0 (109%), 0 (116%)
     - 0
     - 141.26 x 100.98 um, 57.2%; top 316.22 x 262.44 um, 77.5%
     - Partition under the coupling estimate

   * - 108
     - top
     - 6_final: the request entry's clock gates hung one stage up; repair as in 1.4
     - 134.0
     - 0
     - 17.0
     - 134.0
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um
     - The top's own paths under the coupling estimate

   * - 109
     - top
     - 6_final: the gates behind buffers of their own one trunk stage early, SLVT; repair with the credit in the input delays, own late paths buffered; 8,018 buffers
     - 133.2
     - 0
     - 17.1
     - 133.2
     - 0 (115%)
     - 0
     - 316.22 x 262.44 um
     - The top's own paths under the coupling estimate

   * - 110
     - top
     - 6_final: 109 with the repair in sessions of one corner each, two passes; meets the estimate with 9,860 buffers
     - 132.3
     - 0
     - 17.1
     - 132.3
     - 0 (115%)
     - 0
     - 316.22 x 262.44 um
     - The top's own paths under the coupling estimate

   * - 111
     - top
     - 6_final: 109 with two passes in sessions of both corners; 8,394 buffers; sign-off stopped before the DRC
     - 133.2
     - 0
     - 18.4
     - 133.2
     - 0 (115%)
     - 0
     - 316.22 x 262.44 um
     - The top's own paths under the coupling estimate

   * - 112
     - top
     - 6_final: 111 with 2 ps of hold in hand and the response ready inputs' nets kept; the candidate of 1.5; 8,120 buffers
     - 133.4 (sign-off 143.3)
     - 0
     - 17.2 (sign-off 17.1)
     - 133.4
     - 0 (115%)
     - 0
     - 316.22 x 262.44 um
     - The top's own paths under the coupling estimate
   * - 113
     - both
     - release run of 1.5: make signoff SIGNOFF_FLAGS=--release THREADS=6 FLOW_THREADS=6 from a clean clone of 9047d6e beside the project's checkout, the partition of run 100 and the top of run 112 (the same DEFs), whole, 77 minutes
     - 26.3, 133.4 (sign-off 46.3, 143.3)
     - 0
     - 10.3, 17.2 (sign-off 10.3, 17.1)
     - 26.3, 133.4
     - 0 (109%), 0 (115%)
     - 0
     - 141.26 x 100.98 um, 57.2%; top 316.22 x 262.44 um
     - The top's own paths under the coupling estimate
   * - 114
     - top
     - 6_final: the register slave's first mend (26a4824, request at the data edge), 8 threads
     - 148.2
     - 0
     - 17.1
     - 148.2
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 115
     - top
     - 6_final: the mend with the request one edge later (05239c9), the same placement at 8 and 6 threads; 9,593 buffers
     - 133.5
     - 0
     - 17.6
     - 133.5
     - 0 (116%)
     - 0
     - 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 116
     - top
     - 5_2_route, failed: 114's netlist at 6 threads, another placement; the router rested
     - 128.1
     - 0
     - 9.4
     - 128.1
     - 0 (114%)
     - 60,075
     - 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 117
     - top
     - 5_2_route, failed: 115 with each strip's output stage fenced, 20 um wide, half full
     - 114.9
     - 0
     - 8.2
     - 114.9
     - 0 (117%)
     - 57,273
     - 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 118
     - top
     - 5_2_route, failed: the fence 30 um wide, 30% full
     - 0.4
     - 0
     - 5.3
     - 0.4
     - 0 (117%)
     - 9,431
     - 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 119
     - top
     - 6_final: the fence 40 um wide, a quarter full; the candidate of 1.5.1; 8,873 buffers
     - 131.9 (sign-off 143.0)
     - 0
     - 17.1 (sign-off 17.1)
     - 131.9
     - 0 (118%)
     - 0
     - 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 120
     - both
     - release run of 1.5.1: make signoff SIGNOFF_FLAGS=--release THREADS=6 FLOW_THREADS=6 from a clean clone of f951e6c beside the project's checkout, the partition of run 100 and the top of run 119 (the same DEFs), 102 minutes, exit 2 at the own checks (the top's coupling estimate)
     - 26.3, 131.9 (sign-off 46.3, 143.0)
     - 0
     - 10.3, 17.1 (sign-off 10.3, 17.1)
     - 26.3, 131.9
     - 0 (109%), 0 (118%)
     - 0
     - 141.26 x 100.98 um, 57.2%; top 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 121
     - top
     - 6_final: 119 with hold set aside in the placed stages' setup repair and repaired at global route on the kit's wire prices, the copies timed at FF on the partition's view under the estimate, a third coupling pass; 8,026 buffers, 17 own ends 7.7 ps short under the estimate
     - 132.5
     - 0
     - 17.3
     - 132.5
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 122
     - top
     - 6_final: 121 with buffers at the pins of the ends that the hold repair leaves short; the candidate of 1.5.2; 8,046 buffers
     - 132.5 (sign-off 139.1)
     - 0
     - 17.3 (sign-off 17.0)
     - 132.5
     - 0 (117%)
     - 0
     - 316.22 x 262.44 um
     - A register write that meets a fabric reset
   * - 123
     - both
     - release run of 1.5.2: make signoff SIGNOFF_FLAGS=--release THREADS=6 FLOW_THREADS=6 from a clean clone of 862727a beside the project's checkout, the partition of run 100 and the top of run 122 (the same DEFs), 140 minutes, exit 0
     - 26.3, 132.5 (sign-off 46.3, 139.1)
     - 0
     - 10.3, 17.3 (sign-off 10.3, 17.0)
     - 26.3, 132.5
     - 0 (109%), 0 (117%)
     - 0
     - 141.26 x 100.98 um, 57.2%; top 316.22 x 262.44 um
     - A register write that meets a fabric reset

The syntheses of the top for the area recovery of release 1.1 reached no layout and have no row.
Their record is Area recovery of the top.
