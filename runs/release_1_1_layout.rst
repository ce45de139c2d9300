Layout of release 1.1
=====================

Release 1.1 lays out the two candidates of the area census (south channel at 1.62 um with the south
pins in the middle channel, partition at 1.40:1) around the top's new RTL (strip read buffers
removed, ownership stage held inverted; record Area recovery of the top). Layout runs 38 to 44 in
"Layout runs" found what else the smaller die needs. Runs 38 and 42 to 44 ran as ``make signoff
THREADS=6`` runs the flow, runs 39 to 41 with the flow's default thread setting.

Port budgets of the first tops
------------------------------

Run 38 passed the sign-off command at both levels, but the flat timing at SS failed two port
groups:

.. code-block:: text

   FAIL flat budget func SS u_bank_group1 release_* output max: 269.4 ps at release_slot[0], budget 200.0 ps
   FAIL flat budget func SS u_bank_group3 req_* input max: 630.5 ps at req_beat[212], budget 600.0 ps

The placer had drawn the crossbar registers of both east copies to x = 132 um, next to the
ownership stage and about 100 um west of their pin fields. The top's repair works against the
partitions' timing views, which need far less than the budgets, so nothing pulled the registers
back. A 5.4 um deep exclusive region in front of each pin field was then given the copy's
crossbar registers. In run 39 the regions held only the clock gates, because the scan swap
destroys each flop and creates its twin, which dropped it from its group; the swap now keeps a
flop's group. In run 40 the request wires came within their budget, but the ownership table had
settled near the die centre, and ``release_done`` of ``u_bank_group2`` took 211.4 ps of 200 ps.
That path ends at one table from all four copies, so it has to cross about half the band, and its
budget was taken again as 211.4 ps with 30%, 275 ps ("Partition port budgets", Release 1.1).

Partition utilization
---------------------

The new budget changed the partition's constraints, and its layout in run 41 routed at 57.31%,
over release 1.0's 57.2%, where run 38 had routed the same netlist at 57.05%. The difference is
repair: 195 more hold and 192 more setup buffers. Both layouts grew the swapped cells by 11.2% and
12.0%, against the 8% that sized the core. At 9% the core keeps its 374 rows and widens by 0.8 um,
which the strips give up, so the die does not change. Run 42 routed the partition at 56.6% with
its tightest gcell at 106%.

Responses
---------

Run 42 also synthesized the top again against the new partition's views, and the flat timing then
failed the responses of ``u_bank_group1``:

.. code-block:: text

   FAIL flat budget func SS u_bank_group1 rsp_* output max: 632.1 ps at rsp_valid, budget 625.0 ps

Its receive FIFOs in the west strip stood near the strip, across the die from the copy. The fences
of run 43 therefore hold every top register that meets a copy's pins: the crossbar, the receive
FIFOs of both strips and their credit registers, 1,057 cells a copy in a region 10.8 um deep. The
FIFO reads now cross the band instead, between two registers of the top, where its own timing
holds them. The flat timing of run 43 passes every budget, the worst group keeping 39.6 ps
(``scan_out`` of ``u_bank_group0``), the release report 41.4 ps and the request and response groups
over 100 ps.

Scan chain end
--------------

The whole sign-off run of run 43 passed the partition and failed one check at the top:

.. code-block:: text

   fail synchroniser/u_reg_slave.request: u_reg_slave.request to u_reg_core.u_request_sync.meta:
   stage 1 of 2 (u_reg_core.u_request_sync.meta) must feed one flip-flop of its own clock and
   nothing else, and feeds scan_out[4], u_reg_core.u_request_sync.q

The stitch keeps a chain from ending on a synchronizer's first stage, but it found a register's
source through buffers only. The request reaches the stage through an inverter, because the scan
flop has only an inverted output, so the stage passed for an ordinary register and ended chain 4.
The stitch now follows inverters too. The partition's chains did not change, and run 44 laid out
the top again: the crossing check passes, the flat timing passes with the worst setup at 19.9 ps
and every budget kept, and a run of the checks that give the recorded figures renewed the record.

Results
-------

Run 44 (the partition of run 43 and the top of run 44) is the layout of release 1.1, and the
release run built the same layouts again (release notes).

======================================  ===================  ===================
Figure (release run)                    Release 1.0          Release 1.1
======================================  ===================  ===================
Unit die                                325.73 x 270.54 um   317.09 x 263.52 um
Unit die area                           88,122 um2           83,559 um2
Outline                                 1.204:1              1.203:1
Channels: middle, south, north          7.61, 7.56, 1.62 um  7.78, 1.62, 1.62 um
Partition die                           140.56 x 102.60 um   142.13 x 102.06 um
Partition routed utilization            57.2%                56.6%
Top synthesized cells                   23,834               21,412
Setup slack at SS, partition and top    +26.3, +78.5 ps      +43.7, +43.1 ps
Hold slack at FF, partition and top     +5.8, +12.9 ps       +9.8, +11.5 ps
Flat timing, worst setup and hold       +33.3, +9.9 ps       +38.5, +9.8 ps
Static IR drop, top and both levels     1.44%, 2.00%         1.52%, 2.08%
Power at TT, partition and top          37.5, 165.2 mW       37.4, 165.0 mW
Mutants of the main bench               29 and 28 of 30      29 and 28 of 30
======================================  ===================  ===================

Placed cells by kind
--------------------

``make census`` on the final databases of runs 43 (partition) and 44 (top), against the release
layouts of 1.0 (counts, without taps). The top's hold buffers behind the sub-core request inputs,
which have no minimum delay, depend on how far the placer puts the ingress registers from the pins,
which no fence holds: they were 1,766 in release 1.0, 305 in run 43 and 1,098 in run 44.

============================  ==================  ==================  ==================  ==================
Kind                          Partition, 1.0      Partition, 1.1      Top, 1.0            Top, 1.1
============================  ==================  ==================  ==================  ==================
Registers                     7,995               7,995               9,223               8,835
Clock gates                   63                  63                  70                  66
Combinational logic           15,591              15,581              14,691              12,661
Clock tree buffers            424                 385                 491                 874
Hold buffers                  2,549               2,182               2,827               2,660
Setup buffers                 1,969               1,862               4,405               4,473
Port buffers                  392                 392                 804                 458
Electrical repair buffers     3                   7                   2,716               3,275
All but taps                  28,986              28,467              35,227              33,302
Taps                          1,836               1,854               6,816               6,474
============================  ==================  ==================  ==================  ==================

The unit places 4 x 28,467 + 33,302 = 147,170 cells, 4,001 fewer than release 1.0's 151,171, and
161,060 with taps (165,331). The partition saves 519 cells a copy, mostly hold and setup buffers.
The top saves 1,925, of which the synthesized cells give 2,422 (23,834 to 21,412), while its clock
tree grew from 491 to 874 buffers, because the fences hold 4,228 of its cells in four regions away
from the rest, and its slew repair from 2,716 to 3,275 buffers.

Not checked
-----------

The fences were judged only by the flat timing and the sign-off run of the final layout, not at
placement. The hold buffers that the top no longer needs behind its inputs depend on where the
placer puts the ingress registers, which no fence holds.
