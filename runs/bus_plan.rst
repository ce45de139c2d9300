Buses of the band
=================

Release 1.3 replaces the stock repair of the top's long buses by the plan in "Specification of
tipperary-cst", section Buses of the band. This record gives every layout of that work (runs 48
to 71 of "Layout runs"), each judged after the final stage by the two censuses of ``make
census``: the buffer census (every buffer that the flow added, by kind and cause) and the bus
census (the four families' wires of 60 um reach or more, with the buffers on them, their wire by
layer and their worst slew and setup slack at SS on the extracted wires). The count that the plan
aims at is repeaters, electrical repair, setup repair and hold buffers together. The port buffers,
which sign-off asks for, are given apart. All runs used 6 threads, the partition of release 1.2
(its files equal to the last byte, see below) and the top's netlist of release 1.3, which holds
1.2.1's RTL.

Release 1.2 (run 46, as its release run built it) and the fold-in alone (run 48) set the bar:

====================  =========  ======  =====  =====  =====  ======  ==============
Layout                Repeaters  Repair  Setup  Hold   Count  Ports   Setup / hold
                                                                      (ps, flow)
====================  =========  ======  =====  =====  =====  ======  ==============
Release 1.2 (run 46)  0          3,032   4,869  1,222  9,123  460     36.1 / 12.0
Fold-in (run 48)      0          3,310   4,297  1,842  9,449  460     36.7 / 8.1
====================  =========  ======  =====  =====  =====  ======  ==============

The target is therefore 8,210 or fewer.

Where the buffers came from
---------------------------

Two steps of the stock flow put in most of them. Timed global placement buffers as it places
(``Timing-driven: repair_design delta area: 532.462 um^2 (+17.66%)``), and about 6,000 of its
buffers stood after placement in run 48, of which the repair at the clock tree stage took out
1,726. After routing, the routed repair's crosstalk cure found ``2783 net(s) into or over blocks
that need sharper edges`` and inserted 2,826 buffers, which held every such edge under about
113 ps (``switching neighbours may throw wires with edges over 113.201``). No limit of the
requirements or of the sign-off command asks for that cure.

Attempts
--------

The first census counted every wire of a family's logic cone, and from run 58 on only the bus
wires of 60 um reach or more, which is the plan's definition. The slew column gives the best and
the worst family.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 7 7 7 7 10 10

   * - Run
     - Change
     - Repeaters
     - Repair
     - Setup
     - Hold
     - Count
     - Setup / hold (ps)
     - Family slews (ps)
   * - 49
     - Fold-in with the crosstalk cure off
     - 0
     - 401
     - 5,614
     - 1,122
     - 7,137
     - 82.8 / 13.3
     - 178 to 216
   * - 50
     - Stage repeaters only (175 um), request data held to M6-M7, placement without buffers
     -
     -
     -
     -
     -
     - Route failed: 78,398 violations at the west pins, where M4 pins met nets held to M6 and M7
     -
   * - 51
     - As 50 with the request data on M4-M7, cure off
     - 203
     - 1,336
     - 897
     - 4,243
     - 6,679
     - 109.7 / 5.7
     - 200 to 308
   * - 52
     - As 51 with the cure on
     - 203
     - 5,003
     - 279
     - 2,951
     - 8,436
     - 1.9 / 5.2
     - 112 to 114
   * - 53
     - A repeater beside every driver of 60 um or more, placement in two passes with buffers in the second, cure on
     - 2,247
     - 2,954
     - 3,548
     - 1,662
     - 10,411
     - 15.1 / 6.7
     - 114 to 120
   * - 54
     - Stock placement, cure off, repair at a 64% slew margin
     - 0
     - 3,178
     - 6,263
     - 2,683
     - 12,124
     - 114.4 / 11.8
     - 117 to 224
   * - 55
     - 53 with the cure off and the slew margin
     - 2,247
     - 1,330
     - 2,627
     - 2,052
     - 8,256
     - 133.8 / 5.2
     - 169 to 300
   * - 56
     - 53's repeaters, placement without buffers, cure off, edges over 90 ps sharpened after placement
     - 3,487
     - 685
     - 515
     - 2,577
     - 7,264
     - 29.2 / 7.7
     - 182 to 313
   * - 57
     - Sharpening after every placed stage
     -
     -
     -
     -
     -
     - Stopped at the clock tree stage: the repair refused a buffer in front of a kept repeater
     -
   * - 58
     - Every family wire sharpened after every placed stage, layers of the track budget
     - 5,145
     - 559
     - 472
     - 2,189
     - 8,365
     - 114.7 / 5.0
     - 173 to 282
   * - 59
     - Bus wires alone sharpened, stages of 175, 140, 105 and 105 um
     - 3,806
     - 581
     - 437
     - 2,941
     - 7,765
     - 105.9 / 6.3
     - 151 to 223
   * - 60
     - Estimates with the band's extracted r and c, stages of 150, 130, 100 and 100 um, target 150 ps, repeaters open to the repair's sizing
     - 3,564
     - 638
     - 1,044
     - 2,458
     - 7,704
     - 109.2 / 7.2
     - 154 to 179
   * - 61
     - As 60 with stages of 100, 90, 85 and 85 um and a 100 ps target
     - 7,297
     - 644
     - 240
     - 2,320
     - 10,501
     - 106.6 / 5.3
     - 109 to 139
   * - 62
     - As 60 with a second sharpening on the routed wires, at 110 ps
     - 4,198
     - 638
     - 1,044
     - 2,458
     - 8,338
     - 109.3 / 8.3
     - 111 to 168
   * - 63
     - Stages of 175, 140, 105 and 105 um, target 213 ps, routed sharpening at 110 ps
     - 4,570
     - 642
     - 1,019
     - 3,275
     - 9,506
     - 20.2 / 7.0
     - 110 to 153
   * - 64
     - As 60 with delay cells for hold
     - 3,571
     - 638
     - 1,044
     - 2,143
     - 7,396
     - 125.9 / 7.9
     - 142 to 189
   * - 65
     - As 64 with stages of 130, 110, 90 and 90 um and a 120 ps target
     - 4,937
     - 642
     - 347
     - 2,532
     - 8,458
     - 117.0 / 5.8
     - 133 to 151
   * - 66
     - Stages of 140, 125, 110 and 110 um from the measured figures, target 150 ps, delay cells, routed hold margin 12 ps (the candidate)
     - 3,924
     - 645
     - 86
     - 3,002
     - 7,657
     - 131.4 / 12.2
     - 144 to 182

Repair is the electrical repair and setup the setup repair's buffers. Setup and hold are the
flow's own figures after its final stage, on its extraction.

What the attempts showed:

* The crosstalk cure is the cheapest way to sharp edges, since it acts after routing on the
  wires as they are, but it is no part of the plan and took 2,800 buffers a layout. With it on,
  the plan's repeaters came on top (run 53, 10,411). With it off the count fell by 2,300 at once
  (run 49), and the buses' edges rose to 178 to 216 ps.
* Timed placement's own buffers stand in the way of a plan that comes first. Placing without
  them and laying the repeaters after cut the setup repair from about 4,300 to under 1,100, but
  raised the hold buffers, since those buffers had padded short paths (runs 48, 56, 60).
* The kit's estimates are too light for the band. Stages of the least-delay length on the kit's
  figures (175 um on M6) ended at 260 to 310 ps after routing (runs 56, 59). Extraction of run 59
  found the bus wires at 0.25 fF/um and 18 ohm/um on M6 with vias and jogs, and their far end
  rising at about 1.35 r c L^2 (``repeater35725/Y`` 140.5 ps, ``repeater35726/A`` 261.0 ps, 48.1
  fF over 152 um). The plan was derived again from those figures, and the flow prices M2, M4 and
  M6 with them.
* An edge target as tight as 1.2's buses (100 ps) took 7,297 repeaters (run 61), and a second
  sharpening on the routed wires added 634 buffers for little gain (run 62). The plan keeps a
  150 ps target, well inside the 213 ps that the slew target allows.
* The kit's delay cells cut the hold buffers by 315 in run 64 against run 60. The top's routed
  repair now keeps 12 ps of hold in hand, since the candidate ended at +5.1 ps with 5 ps, which
  took 36 more buffers (run 66).

The candidate against release 1.2 and the plan
----------------------------------------------

The release run of 1.3 (run 71) built the same top as run 66: its final DEF and netlist have the
same checksums, and its sign-off figures equal the record. Both levels ended SIGNOFF PASS under
the release bars.

Bus census of run 66 against that of run 46 and the plan's expectation (the plan counts
repeaters only, on release 1.2's reach):

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 8 14 14 12 12

   * - Family
     - Release 1.2: repair, setup, hold
     - Release 1.3: repeaters, repair, setup, hold
     - Plan: repeaters
     - Wire M2 / M4 / M6 (um), 1.2
     - Wire M2 / M4 / M6 (um), 1.3
     - Worst slew (ps), 1.2 and 1.3
     - Worst slack (ps), 1.2 and 1.3
   * - FIFO reads
     - 881, 508, 0
     - 1,171, 24, 22, 1
     - 741
     - 20,893 / 21,180 / 17,104
     - 327 / 615 / 59,712
     - 116.2, 144.6
     - 36.1, 267.7
   * - Request data in
     - 639, 1,009, 536
     - 1,289, 0, 0, 678
     - 1,145
     - 15,816 / 36,980 / 35,054
     - 313 / 95,134 / 49
     - 114.4, 182.4
     - 227.3, 197.1
   * - Ownership stage
     - 231, 235, 4
     - 67, 0, 0, 1
     - 351
     - 7,649 / 9,339 / 7,124
     - 932 / 1,390 / 46
     - 112.6, 143.8
     - 115.0, 486.0
   * - Crossbar request data
     - 352, 598, 0
     - 1,390, 0, 4, 0
     - 825
     - 11,331 / 15,953 / 19,213
     - 18,938 / 40,741 / 0
     - 113.4, 164.3
     - 89.0, 252.2

The families' wires took 4,993 buffers in release 1.2 and 4,653 in run 66. The port buffers, outside the count, rose from 460 to 628, because the request header inputs now get an input buffer at the pin where timed placement used to put its own. The ownership stage has
56 bus wires in run 66 against 348, because the placer now puts its registers beside the
crossbars. The crossbar data took more repeaters than the plan expected (1,390 against 825),
because 779 of its wires reach 60 um or more against 640, and the sharpening added some after
the clock tree and global route. Every family's worst slack is better than in release 1.2 but
that of the request data (197.1 ps against 227.3 ps), whose repeaters and hold buffers lie on the
path from the pins. Every family's worst slew is worse than in release 1.2 (144 to 182 ps against
113 to 116 ps), inside the plan's 213 ps but not as sharp as the crosstalk cure left them.

The band's cuts in run 66 (horizontal wires joined per net):

=======  ===========  ===========  ===========
Cut, x   M2 (use)     M4 (use)     M6 (use)
(um)
=======  ===========  ===========  ===========
12.6     127 (10%)    662 (57%)    91 (12%)
83.5     187 (15%)    838 (72%)    371 (49%)
132.3    308 (25%)    743 (64%)    533 (70%)
162.9    578 (46%)    612 (52%)    526 (69%)
233.4    174 (14%)    702 (60%)    388 (51%)
304.5    127 (10%)    636 (54%)    113 (15%)
=======  ===========  ===========  ===========

The FIFO reads run on M6 (383 wires at the centre), the request data on M4, and the crossbar data
on M4 and M2, as the budget has them. M4 at the west pin field (72%) is fuller than the budget's
47%, because the request data cross it there rather than ending short of it.

Hold buffers by cause
---------------------

=========================  ============  ======
Cause                      Release 1.2   Run 66
=========================  ============  ======
Request data inputs        536           678
Request header inputs      91            244
Functional paths           486           1,715
Scan links                 82            194
Queue macro inputs         18            157
Other ports                9             14
=========================  ============  ======

The request inputs' hold buffers stand behind the plan's repeaters, from each pin to its gated
ingress register. Those registers take their clock after the ports' mean arrival, through their
clock gate (251.5 ps against 232.3 ps at FF in run 56), so each input needs about 33 ps of delay at
FF. The plan fixes the stages on that path for every layout: a repeater at the pin and one more
where the reach passes 125 um. Their count now follows only that clock arrival: 534, 529 and 678
behind the request data in runs 60, 64 and 66, against 305 to 1,766 from the ports in releases 1.0
to 1.2. The functional paths took more hold buffers than in 1.2, because the buffers of timed
placement no longer pad them.

Power
-----

The record run of run 66 gave 166.04 mW for the unit on the workload at TT, and with the
partitions' 37.57 mW each taken off, 15.77 mW for the top alone, against 14.74 mW in release 1.2
(165.01 mW). By the sign-off command's instance report, the top's switching power rose from 4.53
to 5.15 mW and its internal power from 6.01 to 6.28 mW. Its wire grew by 2.4% (593.6 mm against
579.4 mm), its registers switch 0.34 mW more (the ingress and ownership registers above all,
which now drive their wires themselves), the plan's repeaters take 2.22 mW where 1.2's repair
buffers took 2.28 mW, and the clock trees 0.19 mW more. Four more layouts aimed at it, each with
the sign-off command's power check alone (the top without its partitions):

.. list-table::
   :header-rows: 1
   :widths: 6 54 10 10 10 10

   * - Run
     - Change from run 66
     - Count
     - Setup / hold (ps, flow)
     - Top alone (mW)
     - Family slews (ps)
   * - 67
     - BUFx4 repeaters (half the input capacitance), stages of 125, 115, 105 and 105 um
     - 8,973
     - 1.9 / 12.0
     - 15.42
     - 150 to 173
   * - 68
     - As 67 with repeaters from 90 um of reach
     - 7,053
     - 127.6 / 12.1
     - 15.92
     - 146 to 195
   * - 69
     - Power recovery on the global routes, 60 ps of setup kept
     - 7,650
     - 132.9 / 12.3
     - 15.77
     - 144 to 186
   * - 70
     - As 68 with the same power recovery
     - 7,055
     - 131.7 / 12.1
     - 15.92
     - 154 to 195

None came under release 1.2. The smaller repeater saved 0.35 mW but lost setup on the FIFO reads,
and the power recovery changed no cell (its table shows no move at any step). The miss stands in
``signoff/pending``, and release 1.3 keeps run 66.

The partition
-------------

The partition's sources, scripts and settings are those of release 1.2, and only the thread count
left its stamps. Its netlist synthesized from the folded RTL equals release 1.2.1's byte for byte,
and its rebuilt views equal the checksums that "Integration notes" gives for 1.2.1:
``cst_bank_group.v`` 0ffe8475..., ``cst_bank_group.lef`` df9bc047..., ``cst_bank_group.spef``
a23de110..., ``cst_bank_group_ss.lib`` decd9518..., ``_ff.lib`` e89f75c9..., ``_tt.lib``
8d7a831b.... The GDS differs in its dates alone.

What failed or went unchecked
-----------------------------

Runs 50 and 57 stopped, as the table says. The runs before 58 were judged with the first census,
over every wire of the family's cone, so their slews are not those of the later runs. The top's
routing took 7 to 10 minutes in the runs with held layers against under one in run 48, most of
it in the router's first pass. Each attempt is one layout, and placement's random draw was not
varied.
