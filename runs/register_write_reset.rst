A register write that meets a fabric reset
==========================================

Release 1.5.1 mends the register slave, so that a write in flight when ``hresetn`` falls takes
effect with the data that the master drove before its reset, or not at all. The partition is
release 1.4's (layout run 100) throughout, and only the top was laid out again (layout runs 114 to
119 of "Layout runs").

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

Open
----

* The top's own paths miss the estimate's hold at FF by 3.9 ps with the credit at one end, the
  spare flop at the end of scan chain 4 to ``scan_out[4]``, in func and shift. The repair's own
  sessions had ended at +2.1 ps; why they did not see this end was not followed up.
* The flat run's boundary class misses hold at FF by 2.0 ps at one end,
  ``u_bank_group1/ecc_uncorrected[0]`` to ``u_reg_core.bank_increment[9]``.
* Run 119 holds 8,873 repeaters, repair and hold buffers against the cap of 8,210 that release 1.4
  set (4,337 hold cells against 3,431 in release 1.5). The flow's nominal hold repair already
  placed 989 hold cells at the clock tree, against 288 in run 115, most on the receive FIFOs'
  entries, whose clock arrivals at FF reach 233.8 ps against 215.6 ps in run 115.
* The port registers lie within 46.4 ps of the mean arrival at SS against the limit of 55.6 ps
  (35.0 ps in 1.5).

Each stands in ``tb/pending``.
