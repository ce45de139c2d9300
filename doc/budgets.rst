Partition port budgets
======================

Every input and output of ``cst_bank_group`` is registered at its pin field, on the south edge of
the partition. A path across the partition boundary therefore runs from a register at the top,
over a wire of the top, to a register just inside the pin field, or the other way round. Each
budget gives the top its share of such a path and leaves the rest of the 1,111 ps cycle to the
partition, counted from the mean clock arrival at the partition's registers. The partition's
constraints (``constraints/cst_bank_group.sdc``) and its sign-off configuration hold the figures,
and the flat timing check (``make flat-timing``) holds every copy of the built top to them.

Planned budgets
---------------

The first budgets came from the wire lengths of the planned floorplan: Manhattan distances from the
centre of a partition's pin field to the unit at the other end, plus 38 um for half the pin field,
at 0.75 ps per um of repeated M4 or M5 route at SS, plus 110 ps of clock to output of the top's
register (25 ps of setup for an output), 5% late derate, 30 ps for the skew between the levels and
about 15% on top. They assumed the request crossbar's output register beside each pin field
(25 um away) and the reset synchronizers in the south channel.

Budgets from the built top
--------------------------

The built top does not place its registers where the plan put them. The crossbar registers of the
east copies stand near the die centre, about 100 um from their pin fields, the strips' receive
FIFO registers gather in the band, and the core reset reaches ``u_bank_group0`` through the band's
reset tree. The top's repair works against the partition's timing views, not against the budgets,
so its share of a path moves from one layout to the next. The flat timing at SS read that share at
every partition pin in three built tops (layout runs 29, 30 and 31), and the budgets take the worst
copy of the three with 30% on top, rounded up to 25 ps and never below the planned budget. The
reset and the scan ports get 15% only, so that the partition keeps over 200 ps for them.

=================================================  ====  =======  =========  ======  =========
Ports                                              Way   Planned  Top share  Budget  Partition
                                                         (ps)     (ps)       (ps)    keeps (ps)
=================================================  ====  =======  =========  ======  =========
``req_*`` but ``req_credit``                       in    200      460        600     478
``req_credit``                                     out   100      229        300     778
``rsp_valid``, ``rsp_port``, ``rsp_desc``          out   350      481        625     453
``rsp_credit``                                     in    450      399        525     553
``release_done``, ``release_slot``                 out   200      211        275     803
``ecc_corrected``, ``ecc_uncorrected``,            out   225      219        300     778
``ecc_inject_done``
``ecc_inject``                                     in    325      348        475     603
``rst_n``                                          in    325      733        850     228
``scan_en``, ``test_mode``, ``scan_in``            in    725      769        825     253
``scan_out``                                       out   850      786        875     203
=================================================  ====  =======  =========  ======  =========

The release report's row was taken again for release 1.1, as given below. The last column is what
the partition has for its own part: the cycle less the 33 ps of setup
uncertainty and the budget. The partition needs little of it, because each port meets its register
a buffer or two inside the pin field. With the planned budgets, layout run 28 had at least 480 ps
of setup slack on every functional port path and 658 ps from ``rst_n``, whose synchronous reset
reaches every register. The scan ports toggle only while the chains shift at 100 MHz. Their
budgets matter only in the flow's constraints, which time the scan inputs at the functional clock.
Both modes hold ``scan_en`` and ``test_mode`` constant, so the flow times no path from them.

Release 1.1
-----------

Release 1.1 narrows the die, brings the south pins in through the middle channel and widens the
partition to 1.40:1, so the paths across the band were timed again on its first tops. The flat
timing at SS of layout run 38 failed two port groups. The request wires of ``u_bank_group3`` took
630.5 ps of the 600 ps input budget, because the placer had drawn the east copies' crossbar
registers to the ownership stage, about 100 um from their pin fields, and ``release_slot`` of
``u_bank_group1`` took 269.4 ps of 200 ps. The top now fences each crossbar's registers into a
5.4 um deep region in front of its copy's pin field, as the plan had them, and the request wires of every copy
came within their budget (run 40). The ownership table then settles near
the die centre, which every copy's release report must reach across about half the band, and
``release_done`` of ``u_bank_group2`` took 211.4 ps. That path ends at the table from all four
copies, so no fence brings it back to where release 1.0's tops had it (at most 149 ps). Its budget
is now that figure with 30% on top, 275 ps, and the partition keeps 803 ps for its registered
outputs. The fences were then widened to the receive FIFOs and their credit registers, after the
next top gave ``u_bank_group1``'s responses 632.1 ps of 625 ps (run 42). The other budgets hold
with the fences and stay. In the flat timing of the release run of 1.1 (layout run 45) the worst
copy used 205.1 ps of the release budget, 304.9 ps of the request budget and 305.8 ps of the
response budget, the tightest group kept 40.7 ps (``scan_out`` of ``u_bank_group1``), and the
outputs needed 31.1 ps of the 45 ps minimum budget.

Minimum delays
--------------

A minimum input delay is the earliest that the top can change an input after the mean clock arrival
at the partition's registers. With a minimum of 0, every input register of every copy needs hold
buffers of its own, so each picosecond that the top is known to give saves cells four times over.
The figures come from the routed layouts of layout runs 24 (partition) and 27 (top), timed flat at
FF in functional mode on their extracted wires:

- The fastest register that the top uses, SDFHx1_ASAP7_75t_SL, switches its output 26 ps after its
  clock at FF with a light load.
- Scan flops have an inverted output only, so a register that drives a partition pin directly does
  so through an inverter, at least 9 ps at FF.
- The top's tree clocks its crossbar and strip registers up to 18 ps before the mean arrival at the
  partition's registers (a strip's credit register against ``u_bank_group1``).
- The shortest wire adds nothing that is counted.

The top's floor is therefore 26 + 9 - 18 = 17 ps. The budget is 20 ps for the request bus,
``rsp_credit`` and ``ecc_inject``. The reset leaves the band's reset synchronizer through a buffer
tree of at least two buffers of about 12 ps each, so ``rst_n`` gets 40 ps. The top holds to these
figures by its own hold repair, which reads the partition's views. In the flat timing of layout
runs 28 and 29 the earliest inputs came 42.1 ps after the mean arrival on the request bus, 46.9 ps
on ``rsp_credit``, 48.4 ps on ``ecc_inject`` and 100.7 ps on ``rst_n``.

The scan inputs keep a minimum of 0, because a chain can enter a partition straight from the
previous partition's ``scan_out`` with no gate between, and the few buffers that this costs stand
in four chains only.

For an output, the minimum is the time that the top's capture registers need the value held after
the mean arrival, given as a negative output delay. The top's tree clocks some of its strip and
register-core registers later than the partition's registers, so the built tops needed the
outputs held beyond the hold uncertainty by 13.4 ps (layout run 29), 34.4 ps (run 30) and 42.8 ps
(run 32, ``rsp_desc`` of ``u_bank_group3``). The functional outputs therefore have a minimum of
-45 ps, and ``scan_out`` -30 ps. The partition's output registers sit close to the pin field and
hold their outputs about 30 ps on their own, so the partition of run 32 carries 359 hold buffers
at its outputs for this budget, and then holds them 63 ps past its mean arrival and the hold
uncertainty. The top could instead buffer its own capture registers, for about as many cells in
all, but the budget keeps one partition implementation valid in every placement of the top.

Drivers and loads
-----------------

Each input is driven by a BUFx2_ASAP7_75t_R, the weakest repeater that the top places. Each output
drives 10 fF, which is about 50 um of the top's wire up to its first repeater and that repeater's
input. The top's clock tree drives ``core_clk``. The partition's timing views for the top are written
with ``no_drivers`` set, which leaves out the driving cells, so that no arc of the views counts a
driver at the clock pin.
