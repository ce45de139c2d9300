Partition port budgets
======================

Every input and output of ``cst_bank_group`` is registered at its pin field, on the south edge of
the partition. A path across the partition boundary therefore runs from a register at the top,
over a wire of the top, to a register just inside the pin field, or the other way round. The
budgets below give the top its share of such a path, taken from the wire lengths of the planned
floorplan, and leave the rest of the 1,111 ps cycle to the partition. The partition's constraints
(``constraints/cst_bank_group.sdc``) and its sign-off configuration hold these figures, counted
from the mean clock arrival at the partition's registers.

Floorplan figures
-----------------

The lengths are Manhattan distances in the planned die of about 312 x 260 um, from the centre of a
partition's pin field to the unit at the other end, plus 38 um, half the width of the pin field,
because one budget must hold for every pin of a bus. The worst of the four placements is taken,
since one partition implementation serves all four.

===============================================  ====================  ===========
Far end at the top                               Placed at             Length (um)
===============================================  ====================  ===========
Request crossbar output register                 band, at the field    25
Receive FIFOs of the far port strip              opposite die edge     289
Ownership table                                  band, centre          139
Register core and reset synchronizers            band, south channel   164
Scan and test pins                               south edge            269
===============================================  ====================  ===========

A wire at the top is taken at 0.75 ps per um at SS. That is an M4 or M5 route repeated every
150 um or so with BUFx4f_ASAP7_75t_R, from the kit's figures of 20 ohm and 0.18 fF per um and the
buffer's delay of 30 ps plus 1.6 ps per fF. The top's register adds 110 ps of clock to output
(DFFHQNx1 at SS) to an input, and 25 ps of setup to an output.

Derivation
----------

The top's share is 1.05 times its delay (the late derate), plus 30 ps for the skew between the top's
clock tree and the partition's at the pins. The budget adds about 15% and is rounded up to 25 ps.
The scan ports start or end at the top's own pins, so their share begins with the top's port budget
(445 ps in, 555 ps out), and only their wire gets the 15%.

=================================================  ====  ======  =========  ======  =========
Ports                                              Way   Wire    Top share  Budget  Partition
                                                         (ps)    (ps)       (ps)    keeps (ps)
=================================================  ====  ======  =========  ======  =========
``req_*`` but ``req_credit``                       in    19      165        200     878
``req_credit``                                     out   19      76         100     978
``rsp_valid``, ``rsp_port``, ``rsp_desc``          out   217     284        350     728
``rsp_credit``                                     in    217     373        450     628
``release_done``, ``release_slot``                 out   104     165        200     878
``ecc_corrected``, ``ecc_uncorrected``,            out   123     185        225     853
``ecc_inject_done``
``ecc_inject``                                     in    123     275        325     753
``rst_n``                                          in    123     275        325     753
``scan_en``, ``test_mode``, ``scan_in``            in    202     687        725     353
``scan_out``                                       out   202     797        850     228
=================================================  ====  ======  =========  ======  =========

The last column is what the partition has for its own part of the path: the cycle less the 33 ps of
setup uncertainty and the budget. Every port but the scan ports leaves it over 600 ps for a port
buffer, the wire to its register and that register's setup or clock to output. The scan ports
toggle only while the chains shift at 100 MHz. Their budgets matter only in the flow's constraints,
which time the scan inputs at the functional clock. Both modes hold ``scan_en`` and ``test_mode``
constant, so the flow times no path from them.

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

The top's floor is therefore 26 + 9 - 18 = 17 ps, and the earliest input that the routed top
actually gave was 30.7 ps after the mean arrival (``rsp_credit`` of ``u_bank_group1``), or 31.9 ps
on the request bus. The budget is 20 ps for the request bus, ``rsp_credit`` and ``ecc_inject``.
The reset leaves the band's reset synchronizer through a buffer tree of at least two buffers of
about 12 ps each, so ``rst_n`` gets 40 ps. The top holds to these figures by its own hold repair,
which reads the partition's views, and the flat timing check compares every copy's pins with them.

The scan inputs keep a minimum of 0, because a chain can enter a partition straight from the
previous partition's ``scan_out`` with no gate between, and the few buffers that this costs stand
in four chains only. Outputs keep a minimum of 0: every output comes from a register, which holds
its value for its clock to output after the edge, and the top's repair covers its own capture
registers.

Drivers and loads
-----------------

Each input is driven by a BUFx2_ASAP7_75t_R, the weakest repeater that the top places. Each output
drives 10 fF, which is about 50 um of the top's wire up to its first repeater and that repeater's
input. The top's clock tree drives ``core_clk``. The partition's timing views for the top are written
with ``no_drivers`` set, which leaves out the driving cells, so that no arc of the views counts a
driver at the clock pin.
