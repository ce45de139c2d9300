Return latency from every port to every bank group
===================================================

The specification bounds the return latency at 24 cycles for every port and every bank group,
counted from the edge that takes a RETURN header at a port to the edge at which that port's
``scN_rsp_valid`` first shows the RETURN's first descriptor, with no other traffic. The testbench's
latency run measures it for all 16 pairs, each with three RETURNs: a full wave of three groups, a
full wave on empty stacks (the error descriptor alone), and lane 31 alone.

Every pair is measured alone. The run drains all ports before each RETURN, and it fails if any
other port takes a header or receives a descriptor while the RETURN is in flight, so each entry of
the far bank groups comes from a RETURN with the near ones idle.

Result
------

The table below is the run's own output, pasted as printed, from ``make sim`` (the
``+test=latency`` run in Verilator) at commit 75a6c24. You can print it again with
``build/tb/verilator/Vcst_tb +test=latency +period_ns=1.111`` after ``make sim-build``. The largest of each shape was 21 cycles,
and the run printed ``FIGURE return_latency_max 21``. The sign-off command's bench check on the
RTL of both levels printed the same figure (``bench_return_latency_max`` 21) on that commit. After
the top's area recovery of release 1.1 the run printed the same table again at commit 31ae866, and
so did the sign-off command's bench check on the top.

====  ============  ============  ============  ============
Port  Bank group 0  Bank group 1  Bank group 2  Bank group 3
====  ============  ============  ============  ============
sc0   21            21            21            21
sc1   21            21            21            21
sc2   21            21            21            21
sc3   21            21            21            21
====  ============  ============  ============  ============

The latency does not depend on the pair, because every stage between a port and a partition's pin
field is a register (three before the partition and three after it, see "Specification of
tipperary-cst", section Return latency). Distance shows in timing instead of cycles.

Farthest pairs
--------------

The sub-core pins of ``sc0`` and ``sc1`` lie on the west edge, north and south of the band, and
those of ``sc2`` and ``sc3`` on the east edge. Each partition's pin field faces the band, near the
middle of its edge (``req_valid`` about 63 um and ``rsp_valid`` about 77 um from the partition's
west side). A request runs from the port's strip along the band to the partition's pin field, and
the descriptor runs back the same way to the strip beside the port's pins.

The farthest pairs are therefore the four in which the port and the partition lie on opposite
sides of the die and of the band: ``sc0`` to bank group 3, ``sc1`` to bank group 1, ``sc2`` to
bank group 2 and ``sc3`` to bank group 0. Measured by Manhattan distance between the pins in the
top's routed DEF and the partition's abstract in ``build/`` at commit 75a6c24 (die 325.73 x 270.54
um), each of these takes about 300 um from the request pin to the partition's ``req_valid`` pin
and about 300 um back from its ``rsp_valid`` pin to the port's ``scN_rsp_valid`` pin, within 2 um
of each other. A port and the partition on its own side of the die and the band are about 90 um
apart each way. The table shows 21 cycles for the farthest pairs too, so the 3 cycles in reserve
stay free for a pipeline register on those buses, should flat timing ask for one.

What was not run
----------------

The latency run was not repeated on the synthesized and routed netlists. The sign-off command's
gate-level check runs it there, and that check was not run for this record. The distances come
from a top layout that was being rebuilt at the time, so they are approximate. The ranking rests
on the floorplan's pin sides rather than on the last micron.
