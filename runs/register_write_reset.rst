A register write that meets a fabric reset
==========================================

Release 1.5.1 mends the register slave, so that a write in flight when ``hresetn`` falls takes
effect with the data that the master drove before its reset, or not at all. The partition is
release 1.4's (layout run 100) throughout, and only the top was laid out again (layout runs 114 to
119 of "Layout runs"). Release 1.5.2 then closes the own checks that release 1.5.1's run left
open, with changes to the top's flow alone (runs 121 and 122).

The fault
---------

The master is reset at the ``hresetn`` pin, but the slave acts on it only through its two-flop
synchronizer, at the 3rd ``hclk`` edge after the fall. The slave took ``ahb_hwdata[7:0]`` into the
handshake payload when the request started, at the first data-phase edge at the earliest and later
while the previous handshake's acknowledge was still seen high. A master in reset may drive any
write data (AHB-Lite asks only for IDLE), so a fall in that window sent the reset master's data to
the core. With a master that drives 0 from the fall, a depth limit read 0 after the reset, and
every later CALL from that port with a lane above depth 0 was refused.

The bench's master had kept its write data through a reset, so the "fabric reset in every cycle of
a register write" case never saw it. The resets run now has a master that drives IDLE and zero
write data from the fall, and sweeps the fall in quarter ``hclk`` cycles through a write that
follows another one at once. On the slave of release 1.5 the run fails:

==========================  =====  ================  =======  ========  ================================
Clocks (core / hclk, ps)    Falls  Read 0x00 (miss)  Old      New       Failing falls (ps after the edge)
==========================  =====  ================  =======  ========  ================================
1,111 / 2,229               12     4                 0        8         50, 557, 1,114, 1,671
2,107 / 2,229               12     8                 0        4         50 to 3,900
4,001 / 2,229               22     5                 12       5         6,737 to 8,966
1,111 / 9,001               12     4                 0        8         50, 2,250, 4,550, 6,750
==========================  =====  ================  =======  ========  ================================

The counts come from a scratch build of the bench with its error limit raised; the bench as
committed stops at 20 errors, in the fourth setting.

The mend
--------

The slave takes the write data into a register of its own at the first data-phase edge, and a
2-bit count holds the request until the synchronized reset has sampled the pin at the edge after
it. The first version (commit 26a4824) waited only for the data edge itself. A fall just ahead of
that edge which the first synchronizer flop misses then reaches the slave one edge late, after a
request that could carry data taken while the master was already reset, so the request now waits
one edge more (commit 05239c9). Every register transfer is three ``hclk`` cycles longer. On the
mended slave the same run passes:

==========================  =======  ========
Clocks (core / hclk, ps)    Old      New
==========================  =======  ========
1,111 / 2,229               8        4
2,107 / 2,229               8        4
4,001 / 2,229               11       11
1,111 / 9,001               8        4
==========================  =======  ========

The 16 runs of the top's bench pass, throughput stays at 500 wave operations per 1,000 cycles and
the return latency at 21 cycles at most. The resets run takes 8.2 us more of simulated time.

Layouts
-------

The new netlist differs from release 1.5's in the register slave alone, but global placement does
not follow a small change smoothly, and the layouts below differ across the band. Figures are the
flow's own, at SS for setup and FF for hold; the estimate is the coupling repair's reading of the
routed layout before its first pass.

=====  =====================================================  ===========  ==============  ============  ==========
Run    Netlist and change                                     Global       Estimate        Route         Buffers
                                                              route (ps)   before repair
=====  =====================================================  ===========  ==============  ============  ==========
114    request at the data edge (26a4824), 8 threads          98.3         -10.3           clean         not counted
115    request one edge later (05239c9), 8 or 6 threads       -12.7        -171.2          clean         9,593
116    as 114 at 6 threads                                    63.6         not reached     60,075 left   none
117    115 with the output stages fenced, 20 um, half full    92.7         not reached     57,273 left   none
118    the same, 30 um, 30% full                              -78.7        not reached     9,431 left    none
119    the same, 40 um, a quarter full                        101.2        -46.5           clean         8,873
=====  =====================================================  ===========  ==============  ============  ==========

Run 115 spread the west strip's output stage over 90 um, so the select fanout of its 96 bits took
planned repeaters, and the FIFO reads from the east copies missed the estimate by 171 ps. The
repair bought 1,673 setup buffers for them. Fencing each strip's output stage at the band's middle
on its own side keeps the stage together. At 20 um the router left 57,273 violations, spread
across the band; at 40 um and a quarter full it routed clean, and the repair ended at +20.0 ps of
setup and +2.1 ps of hold at FF with 214 setup buffers.

Runs 114 and 116 are one netlist placed at 8 and 6 threads. The placer gave 145.6 and 59.2 ps of
setup after placement, so the flow now runs at 6 threads unless told otherwise, as the release
runs do. The netlist of run 115 placed the same at both.

The constraints of the views failed on run 119 at first: the mean ``core_clk`` arrival fell on a
queue macro's clock pin, which the script looked up by the name CLK. It now looks the pin up by
its own name and counts the budgets from the nearest ungated register, as for a gated one.

The release run
---------------

Run 120 is the release run of 1.5.1, ``make signoff SIGNOFF_FLAGS=--release THREADS=6
FLOW_THREADS=6`` from a clean clone of f951e6c beside the project's checkout, with an empty build
folder (102 minutes). It rebuilt the partition of run 100 and the top of run 119 to the same DEFs.
Both levels end SIGNOFF PASS under the release bars (29 and 30 checks): the top reads +143.0 ps of
setup at SS and +17.1 ps of hold at FF, and 167.4 mW for the unit. The own checks then failed on
the top's coupling estimate and the run ended with exit 2. The flat coupling estimate, the spare
reach and the view checks were run afterwards on the same build.

The own checks of release 1.5.1
-------------------------------

Run 120 left three items of the own checks open: two hold ends under the coupling estimate and
the top's buffer cap. The fixes are flow changes alone, on the same netlist and placement, and
runs 121 and 122 lay the top again from it.

The boundary end, ``u_bank_group1/ecc_uncorrected[0]`` to ``u_reg_core.bank_increment[9]``,
read +23.6 ps in the top's session and -2.0 ps in the flat run. The top timed the copies by their
nominal view, whose clock-to-output at FF was 206.3 ps against about 184 ps from the copy's clock
pin to its output pin in the flat run, where the estimate drops the copy's coupling from early paths (the register's
QN net came to 2.8 fF there against 5.5 fF nominal). On all 989 boundary ends that the flat run
listed within 20 ps, the nominal view read hold 7 to 26 ps better than the flat run, outputs of
the ECC counts worst. A view of the partition written at FF under the estimate read the same ends
within 2.4 ps, inputs and outputs alike:

==========================  ======  =========================  =========================
Partition pins               Ends    Nominal view, gap (ps)     Estimate view, gap (ps)
==========================  ======  =========================  =========================
``rsp_desc`` outputs         925     7.4 to 14.5                -2.4 to 0.3
ECC count outputs            18      9.7 to 25.8                -1.0 to 0.1
other outputs                16      9.1 to 12.5                -0.7 to -0.1
request inputs               30      7.0 to 21.2                -0.4 to -0.3
==========================  ======  =========================  =========================

The gap is the top's reading less the flat run's, on run 120's layout. The partition's flow now
writes that view (``cst_bank_group_estimate_ff.lib``), and the top's coupling passes time the
copies on it at FF, with the boundary's hold margin at 5 ps in place of 23.

The own end, the spare flop at the end of scan chain 4 to ``scan_out[4]``, had been repaired to
+2.1 ps in the second pass and read -3.9 ps once its new cell was routed. A third pass now repairs
what routing the second pass moves.

The buffers: the flow's hold repair at global route added 1,046 hold cells in run 120, 940 of them
on the receive FIFOs' entries, whose paths from the partitions then kept 60 to 90 ps of hold at FF
once routed. Replaying that stage on run 120's clock tree showed the cause. The stage prices the
band's wires at the measured figures for M2, M4 and M6, and those fall on the clock trunks too,
which put the FIFO entries' gated branches 45 ps late at FF against 11 ps at the partitions' clock
pins (the FIFO entry ``g_entry[3].value[38]`` of strip 0, group 3, read -26.7 ps of hold with the
band's figures and +5.7 ps with the kit's). The stage's setup repair also pads the hold misses that
it meets, 622 cells of the 1,046. The flow now sets hold aside during that setup repair and repairs
it afterwards at the kit's wire prices. Replayed on run 120's clock tree, the stage then adds 193
hold cells.

Run 121 had these three changes. The hold repair of the second and third passes gave up on the
request inputs of ``g_ingress[3]``, 7.7 ps short on 17 ends: the inputs' setup under the estimate
stood at 19 ps, under the repair's 20 ps margin, and the repair put no cell at them. A pass now
puts a BUFx2 at the pin of each end that the hold repair leaves short, up to three, and takes one
back that leaves the pin under 5 ps of setup under the estimate. In run 122 the second pass padded
17 ends, and the third pass found 6 misses after routing, the worst -8.7 ps where the second pass's
setup repair had sized a crossbar register up, which its hold repair mended.

===========================================  ===========  ===========  ===========
Figure                                       Run 120      Run 121      Run 122
===========================================  ===========  ===========  ===========
Hold cells after the clock tree              989          881          881
Hold cells after global route                2,035        1,304        1,304
Hold cells after the first coupling pass     3,514        3,401        3,401
Hold cells, routed                           4,337        3,720        3,740
Buffers under the cap of 8,210               8,873        8,026        8,046
Top's own hold at FF with the credit (ps)    -3.9         -7.7 (17)    +1.4
Flat boundary hold at FF (ps)                -2.0 (1)     +4.1         +3.2
Top's own setup at SS under the estimate     +12.2        +20.1        +18.8
===========================================  ===========  ===========  ===========

The figures of runs 121 and 122 under the estimate come from ``make coupling flat-coupling`` on
the flow's own extraction of each final layout (the sign-off command's extraction had not run),
with the partition's sign-off parasitics of run 120.

The release run of 1.5.2
------------------------

Run 123 is the release run of 1.5.2, ``make signoff SIGNOFF_FLAGS=--release THREADS=6
FLOW_THREADS=6`` from a clean clone of 862727a beside the project's checkout, with an empty build
folder (140 minutes, exit 0). It rebuilt the partition of run 100 and the top of run 122 to the
same DEFs. Both levels end SIGNOFF PASS under the release bars (29 and 30 checks): the top reads
+139.1 ps of setup at SS, +17.0 ps of hold at FF and 167.3 mW for the unit. The own checks and the
view checks passed in the same run, the coupling estimate with the figures of the table above.

Open
----

* The bus plan's targets against release 1.2 stay missed on run 122: the top's own power (16.0
  against 14.7 mW), every family's worst slew (150 to 251 ps against 113 to 116 ps) and the
  request data's worst slack (211.9 against 227.3 ps).
* The port registers lie within 47.6 ps of the mean arrival at SS against the limit of 55.6 ps
  (35.0 ps in 1.5), on run 122's layout.
* The top's own paths meet the estimate by 1.4 ps of hold at FF with the credit and 18.8 ps of
  setup at SS, and the boundary by 3.2 ps of hold, on run 122's layout.

Each stands in ``tb/pending`` or the README.
