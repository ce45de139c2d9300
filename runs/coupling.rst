Coupling estimate and spare reach
=================================

Release 1.3.1 measures what the top's coupling capacitance can do to its timing, and brings every
routed cell of the top within 25 um of a full spare group. This record gives every layout of that
work (runs 72 to 89 of "Layout runs"). The estimate, what it leaves out and the fixes are derived in
"Specification of tipperary-cst", section Coupling, and the spare siting in its section Spare cells.
Every run used the partition of release 1.2, unchanged to the last byte, and the top's netlist of
release 1.3, with 6 to 8 threads. The estimate's figures come from ``make coupling`` and ``make
flat-coupling`` on the sign-off command's own extraction of each layout (``signoff run --only
parasitics`` where a run had no whole sign-off run). Slack is in ps, with the failing endpoints in
brackets; the Miller factor is 2 on late paths and 0 on early ones. A factor of 2 is an estimate,
not a bound: a neighbour with a faster edge than the victim's, such as the 143 to 159 ps edges of
the 1.3.1 buses, can push it further.

The estimate on three layouts
-----------------------------

Release 1.2's top is the one that the release run of 1.2.1 built at 7b9183e, with the router's
crosstalk cure on. Release 1.3's is its release run's at 99abf72, and 1.3.1's its release run's
(run 89, the same layout as the candidate, run 88).

=====================================  ==============  ==============  ==============
Session                                1.2 (7b9183e)   1.3 (99abf72)   1.3.1 (run 89)
=====================================  ==============  ==============  ==============
Top, func SS setup                     -171.4 (350)    -3.0 (1)        +29.7
Top, func SS hold                      -102.8 (2,041)  -88.8 (1,911)   -65.1 (1,789)
Top, func FF setup                     +207.1          +238.1          +263.3
Top, func FF hold                      -69.0 (2,160)   -57.6 (2,373)   -51.8 (2,372)
Top, shift SS setup                    +773.2          +722.7          +641.3
Top, shift SS and FF hold              as func         as func         as func
Flat, top and boundary, SS setup       -171.4 (350)    -3.0 (1)        over +20
Flat, top and boundary, SS and FF      as the top's    as the top's    as the top's
hold                                   sessions        sessions        sessions
Flat, inside the copies, SS setup      -45.9 (377)     -45.9 (373)     -45.9 (379)
Flat, inside the copies, FF hold       -7.7 (312)      -7.6 (312)      -7.7 (312)
=====================================  ==============  ==============  ==============

Nominal slack in the same sessions (the wires read once, as sign-off reads them) was +49.8, +136.3
and +138.7 ps of setup at SS, and +10.2, +11.9 and +15.6 ps of hold at FF. Release 1.2's crosstalk
cure held its bus edges under 113 ps with 2,613 buffers, yet its estimate is the worst of the
three: its setup misses at SS lie on the receive FIFO reads across the band (from ``g_strip[0]``'s
read pointers), whose nets move by up to 46 ps each and whose slack was 36 to 50 ps before
coupling.
Shift mode times the same ports and registers at a 10 ns cycle, so its hold equals func mode's.

Nearly every failing hold endpoint of the top is a register behind an input pin: of the 2,012
worst on release 1.3 at FF, 1,986 are the ingress registers behind the request pins and 12 the
register slave's behind the AHB-Lite pins; 13 lie in the ownership stage and the port strips, and
one is a spare flop. The worst path of release 1.3 at SS
shows why:

.. code-block:: text

   0.0  306.8 v input external delay          (reference pin's clock, early wires)
   3.6  310.4 v sc3_req_hdr[26] (in)
  21.2  331.6 v input35004/Y (BUFx3_ASAP7_75t_SL)
   7.8  339.4 v g_ingress[3].u_ingress.skid_flit[242]$_DFF_P_/D
        414.6 ^ g_ingress[3].u_ingress.skid_flit[242]$_DFF_P_/CLK   (late wires)
   0.0        clock reconvergence pessimism
 -88.8        slack (VIOLATED)

The input delay counts from the reference register's clock pin, and the timer gives no
reconvergence credit between that pin's clock path and the capture clock, so the whole tree is
early on one side and late on the other: 108 ps apart, where the data takes 32 ps.

Clock nets and the fixes
------------------------

Timing sessions of release 1.3 with the coupling of one class of clock nets set to nothing, all
else as the estimate:

=============================================  ==============  ==============
Coupling left out                              Hold at SS      Hold at FF
=============================================  ==============  ==============
None (the estimate)                            -88.8 (1,911)   -57.6 (2,373)
Leaves (443 nets at registers and macros)      -86.6 (1,843)   -56.7 (2,297)
Trunk (141 nets between root and leaves)       -29.1 (185)     -24.5 (719)
Every clock net                                -28.6 (174)     -19.5 (503)
=============================================  ==============  ==============

Three fixes went at the trunk, each a layout run from placement on release 1.3's flow:

=======  ===================================================  ==============  ==============  =========
Run      Fix                                                  Hold at SS      Hold at FF      Setup at
                                                                                              SS
=======  ===================================================  ==============  ==============  =========
73       Trunk nets at three times the spacing (141 nets)     -89.7 (1,921)   -55.5 (2,345)   -11.5
79       Trunk stages of 50 um at most (528 clock buffers     -108.1 (2,064)  -67.5 (2,405)   -49.5
         against 509, 14 levels against 10)
82       Trunk driven by BUFx16f (81 buffers)                 -64.9 (1,481)   -37.3 (1,972)   +16.4
=======  ===================================================  ==============  ==============  =========

Run 73 moved ``clknet_1_0__f_core_clk``'s coupling from 10.9 to 11.1 fF: the trunk couples to
wires that cross it on M5 and M7, which a spacing rule does not reach. Run 79's extra levels
spread the two sides further. Run 82's larger buffers move less with the load that coupling adds,
and the release keeps them (run 88: -65.1 and -51.8 ps). Hold repair under the estimate would need
a delay cell on each of some 2,000 port registers' paths, four times the 553 buffers left under the
cap, and spacing the request data's 2,223 M4 nets would need the tracks of a second band. The
estimate stays open under ``coupling_top`` and ``coupling_flat_top``, and the paths inside the
copies under ``coupling_flat_partition``.

Spare reach
-----------

The census measures each cell's Manhattan distance from the centre of the nearest group that still
holds a spare of every kind, on the routed layout.

=====  =========================================================  ======  ==========  ==========
Run    Siting                                                     Groups  Farthest    Beyond 25
=====  =========================================================  ======  ==========  ==========
71     24.7 um over the cells (release 1.3)                       39      31.5 um     96
72     18 um over the cells, 1.3's drift of 6.8 um taken off      65      29.5 um     11
78     23 um over the cells, legalized before siting              39      29.8 um     83
80     23 um over the cells                                       44      30.6 um     31
81     22 um over the cells and the band's free rows              49      22.9 um     0
88     as 81, the release's flow                                  49      22.9 um     0
=====  =========================================================  ======  ==========  ==========

On release 1.3 the group centres did not move after placement, and the cells beyond 25 um were
repeaters and port buffers that legalizing had moved from the pin fields and the lanes into the
free rows at the band's ends, where no cell stood at siting. Siting over those rows bounds them.
Runs 76 and 77, which sited the groups after legalizing and the repair, stopped in placement and
at the clock tree on kept cells (ODB-0370, ODB-0362) and were not followed up.

Holding release 1.3's figures
-----------------------------

More spare groups moved the top's repair onto other paths. With release 1.3's flow, run 74 (18 um)
ended at +12.3 ps of setup and run 81 (the release's siting) at +53.6 ps, on the read pointers of
``g_strip[0]``'s receive FIFOs, whose paths cross the band. In run 72 the hold repair had put an
HB4xp67 on ``sc0_rsp_ready`` ahead of both a near register and the FIFO read pointers, which took
setup to +8.4 ps. The flow now lets hold repair keep 130 ps of setup, and the routed repair aims
at it:

=====  ===================================================  ========  ========  =========  =========
Run    Flow                                                 Setup     Hold      Buffers    Budgets
                                                            (flow)    (flow)    counted    at SS
=====  ===================================================  ========  ========  =========  =========
75     run 74, hold repair keeping 130 ps of setup          +40.0     +12.2
83     81, trunk of 82, every repair aiming at 130 ps       +184.3    +12.1     7,978
84     83 without the trunk of 82                           +183.8    +12.1
85     83, routed repair keeping 17 ps of hold              +184.3    +17.1     8,145      3 over
86     85, repair inverters behind partition outputs x4     +190.5    +17.1     8,475
87     86, no target on the global routes                   +179.5    +17.1     8,256      40 of 40
88     87, no target before routing                         +133.7    +17.1     7,778      40 of 40
=====  ===================================================  ========  ========  =========  =========

Run 83 ended SIGNOFF PASS with +205.3 ps of setup, but +7.3 ps of hold at SS on
``sc3_req_hdr[8]`` into its ingress register, where the flow's own extraction read 12.1 ps; the
routed repair therefore keeps 17 ps (run 85: +14.6 ps at FF, +16.4 at SS). In run 85 setup repair
had split the loads of ``u_bank_group0/req_credit``, ``u_bank_group1/ecc_corrected[0]`` and
``u_bank_group3/ecc_inject_done`` behind pairs of INVx1, whose 150 ps edges spent 338 to 370 ps of
the top's 300 ps share after each pin. A target at every placed stage took 322 to 965 more setup
buffers, so the release aims at it in the routed repair only.

The candidate, run 88, ended SIGNOFF PASS in a whole run (``--record``, before the release run):
setup +138.7 ps at SS and hold +15.6 ps at FF at sign-off, 7,778 repeaters, repair and hold buffers
(3,950, 643, 235, 2,950), every cell within 22.9 um of a full spare group, and flat timing with 40
of 40 port groups within their budgets.
