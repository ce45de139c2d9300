Partition under the coupling estimate
=====================================

Release 1.4 cures the partition's own misses under the coupling estimate and lays the top again on
the new partition. This record gives every layout of that work (runs 90 to 107 of "Layout runs"). Run 107 is the
release run, which rebuilt runs 100 and 106 to the same DEFs.
The estimate and the causes of the partition's misses are derived in "Specification of
tipperary-cst", section Coupling, part Inside the partition. The RTL, the testbench and the top's
flow are those of release 1.3.1. The estimate's figures come from the sign-off command's own
extraction of each layout (``signoff run --only parasitics,slack,electrical``), timed by ``make
coupling`` and ``make flat-coupling``, or, for runs 90 to 94, by a scratch session that reads the
same SPEF in the same way. Slack is in ps, failing endpoints in brackets.

The trial on release 1.3.1
--------------------------

Run 90 took 1.3.1's routed partition and repaired it under the estimate in a scratch session: the
SPEF of sign-off read late at a Miller factor of 2 and early at 0, the port paths left out, setup
repaired to 10 ps and hold to 5 ps with the flow's own buffers, and the changed nets routed. The
layout was then extracted again and timed alone, register paths only:

==============================  ===============  =============
Figure                          1.3.1 (run 89)   Run 90
==============================  ===============  =============
Setup at SS, estimate           -46.0 (95)       +7.7
Hold at FF, estimate            -7.6 (78)        +8.9
Hold at SS, estimate            +5.5             +28.1
Cells                           (none)           131 resized, 918 buffers
Utilization without spares      56.45%           56.95%
==============================  ===============  =============

The setup repair sized 131 cells, 108 of them to a lower threshold voltage: the drivers of the long
coupled nets of groups S1 to S6. That set the shares that the plan states and made the repair a
stage of the flow.

The router's own extraction does not serve the estimate. Its SPEF of the same layout gave -17.7 ps
of setup under the estimate, where sign-off's gave -46.0 ps, so the stage reads a SPEF that the
open router extracts. With the platform's cut resistances that SPEF equals sign-off's line for line
but for its date.

Runs of the partition
---------------------

=====  ==================================================================  ==========  ===========  ==========
Run    Change                                                              Estimate,   Sign-off,    Without
                                                                           setup SS /  setup SS /   spares
                                                                           hold FF     hold FF
=====  ==================================================================  ==========  ===========  ==========
91     stage ``5_4_coupling`` (margins 10 and 5 ps, buffers), spares at    +9.3 /      (not run)    57.12%
       22 um                                                               +8.0
92     HB delay cells, margin 3 ps, and the input ports padded in the      +3.9 /      (not run)    56.99%
       same stage on nominal wires                                         +8.0
93     the input ports left to the routed repair at 10 ps of hold          +10.2 /     +37.5 /      57.08%
                                                                           +10.2       +12.1
94     the routed repair aims at 25 ps of setup                            +10.2 /     +49.2 /      57.08%
                                                                           +6.8        +12.1
96     spares at 23 um                                                     +8.5 /      +45.0 /      57.25%
                                                                           +8.4        +14.6
100    hold repaired only at the ends that miss, in both repairs           +8.3 /      +46.3 /      56.81%
                                                                           +2.1        +10.3
=====  ==================================================================  ==========  ===========  ==========

The estimate's figures are of the register paths of the partition alone, and for run 96 also of
every copy in the flat run (+8.6 and +8.4).

- Run 91 met the estimate, but sign-off read the hold of the request inputs at 4.5 ps, under the
  +9 ps that the release holds. The routed repair's 5 ps of margin is read in the flow's own
  extraction, which reads these paths slightly better than sign-off's.
- Run 92 stopped. To pad the input ports on nominal wires in the same session, the stage took its
  own false paths off the inputs again, and that also took ``scan_en`` and ``test_mode`` off the
  constraints' false path, so the routed edits were timed at -1,307.6 ps of setup. The input ports
  went to the routed repair instead (run 93).
- Run 93 missed the nominal setup target: +37.5 ps at SS on ``in_beat[53]`` to ``scan_out[0]``,
  against +38.3 ps. The flow reads the paths to ``scan_out`` 23 ps worse than sign-off, because
  the output delay counts from the mean clock arrival that each session computes. The routed
  repair now aims at 25 ps of setup, which resized four cells (run 94).
- Run 95 laid the top on run 94. The top met its targets but one: in flat timing the request
  inputs of ``u_bank_group3`` came 18.9 ps after the mean clock arrival at its registers, under
  their minimum budget of 20 ps. The partition's clock tree had come out a level deeper than 1.3.1's
  (7 levels, 489 buffers against 6 and 419), after the spare groups at 22 um had moved the cells,
  and its mean insertion at FF had grown from 127.9 to 139.9 ps. Sited at 23 um, still 2 um inside
  the reach, the groups gave a tree of 6 levels again, with an insertion of 225.6 to 239.2 ps at SS
  (run 96).
- Run 96 routed at 57.25% without the spares, over the 57.2% limit. The repair under the estimate
  had added 1,029 cells, about four on each of the 252 ends that missed hold: by default it also
  keeps slack in hand at ends that meet the margin narrowly, and it reached +9.0 ps where 3 ps was
  asked. Padding only the ends that miss took 195 cells (run 100), and the routed repair, set the
  same way, 9 instead of 229.

Runs of the top
---------------

The top's figures are sign-off's nominal setup at SS and hold at FF, flat timing's setup and hold
with the port groups within their budgets, the boundary paths under the flat estimate (setup at
SS, hold at FF with the credit, the worst of every session), and the repeaters, repair and hold
buffers against the cap of 8,210.

===  ==============================================  ========  ==============  =============  =======
Run  Top                                             Sign-off  Flat timing     Boundary,      Buffers
                                                                               estimate
===  ==============================================  ========  ==============  =============  =======
95   on run 94                                       +143.4 /  +61.4 / +12.1,  (not run)
                                                     +15.7     39 of 40
97   on run 96, synthesized against run 94's views   +134.1 /  +66.8 / +14.6,  setup > 20,
                                                     +15.6     40 of 40        hold +10.0
98   on run 96, synthesized against its own views    (not      (not routed)
                                                     routed)
99   98 with the clock nets at the default spacing,  +149.7 /  +66.8 / +13.6,  -13.5 /
     the top's setup repaired under the estimate     +13.7     40 of 40        -18.5 (1,399)
102  on run 100, the tree's rule, no repair under    +145.4 /  +66.9 / +10.3,  -7.5 /
     the estimate                                    +16.0     40 of 40        -1.4 (2)
103  the paths through the partitions' pins          +141.2 /  +66.9 / +10.3,  setup > 20,
     repaired, margins 10 and 3 ps                   +16.2     40 of 40        -1.3 (2)
104  the same with 14 ps of hold margin              +144.7 /  +66.9 / +10.3,  -5.2 /         8,781
                                                     +16.2     40 of 40        -1.3 (2)
105  hold padded only at the ends that miss,         +138.6 /  +66.9 / +10.3,  +16.0 /        6,958
     margins 26 and 23 ps at the partitions' pins    +15.1     40 of 40        +5.9
106  105 with the top's own late paths sized under   +141.0 /  +66.9 / +10.3,  +17.4 /        6,956
     the estimate, the candidate                     +15.2     40 of 40        +5.9
===  ==============================================  ========  ==============  =============  =======

Run 97 is not a layout that a clean build gives: the top's netlist was synthesized before the
partition's views of run 96 were written, against those of run 94. A clean build writes the views
first (``make signoff`` signs the partition off before the top), and run 98 was synthesized that
way.

Run 98's detailed route did not close. The router left 145,781, 85,763 and 53,807 violations in its
first rounds, 137,014 in the next (85,895 of them shorts on M6), and stopped at 61,278, judging that
the layout does not close. Router seeds 1, 2 and 3, high effort, a time limit, sliding off the
tracks and routing the clock nets first all ended the same way. With the tree builder's double
spacing taken off its 137 clock nets it routed clean (run 99), but the top then missed the estimate
far worse than 1.3.1 did, and so did the boundary paths, which gate: hold at FF -18.5 ps with the
credit on 1,399 endpoints, the copies' ``rsp_desc`` outputs into the strips' FIFO entries and the
crossbar into the copies' ``in_beat`` registers. The clock nets keep the tree's rule. The netlist
that the partition of run 100 gives the top routes clean with it. A later change to the partition's
views can give the top a netlist on which the router stops again; the route stage then fails
plainly, and the record above is where to start.

Three paths through the copies' pins missed the flat estimate in run 102: hold at FF into
``u_bank_group3``'s ``in_beat[11]`` and ``in_beat[62]`` from ``g_xbar[3]`` (-1.3 and -0.4 ps), and
setup at SS from ``scan_in[2]`` into ``u_bank_group2`` (-5.2 ps), whose port buffer drives 36 fF at
a 239 ps slew. The top times the copies by their views, which carry the copies' own wires at
nominal coupling. Repaired under the estimate in the top's own session, these paths read 17.9 and
10.7 ps there and missed in the flat run, so the views read them 19.3 and 16.0 ps better than the
flat estimate (run 104). The repair at the partitions' pins therefore keeps 26 ps of setup and
23 ps of hold, the partition's own 10 and 3 ps with those gaps on top. It added 205 cells.

The top's hold repairs kept slack in hand at ends that met their margin, as the partition's did:
run 104 carried 4,175 hold buffers, 1,226 of them into the ownership stage (300 in 1.3.1), and
8,781 buffers in all. Padding only the ends that miss left 2,342 hold buffers (run 106), and sign-off
still reads +15.2 ps of hold at FF.

The top's own paths are no target of the release. Their estimate moved from 1.3.1's +29.7 ps of
setup at SS to -56.5 ps in run 105, on the strips' FIFO reads, and sizing them under the estimate
in the same stage (42 cells) brought it to -42.0 ps in run 106. Their hold with the credit is
-36.8 ps at SS and -25.9 ps at FF, against -22.0 and -25.2 ps on 1.3.1.
