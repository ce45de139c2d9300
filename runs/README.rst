Placement runs
==============

Each row is one run of the layout flow, at SS with the flow's constraints (``scan_en`` and
``test_mode`` left free), 5% derates and the clock uncertainty. Before the clock tree the clocks are
ideal, so hold is only a first reading. Nothing has been routed yet, so no run has a DRC count. In
runs 1 to 13 the overflow column comes from the router's own check of a copy of the placement: the
tracks over 115% of what detailed routing fills with ease, and the gcell edges that lack tracks.
The flow now routes the saved placement globally instead and counts the congested gcells of its
report (``congested_gcells`` in the stage's figures), which was 0 at both levels for runs 10 and
12. Area is the core's
outline and its utilization by cells, taps and macros. The functional WNS holds ``scan_en`` and
``test_mode`` low, as the functional mode does.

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
