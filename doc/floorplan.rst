Floorplan of tipperary-cst
==========================

The unit is laid out as one top level around four copies of the bank group partition. Requests
enter at the west and east edges, run along a horizontal band through the middle of the die, and
turn north or south into the partitions' pin fields. Responses come back the same way. The flow in
``flow/`` derives every size below from the netlist it reads, so the figures here are those of the
first placement of the committed netlists (see "Layout runs") and move with the RTL.

Bank group partition
--------------------

Outline
~~~~~~~

The core is sized on the cell area that the netlist will have after the scan swap, with 5% added
for taps, the clock tree, hold buffers and repair, and with the macros, at 56% utilization. Its
height is rounded up to whole row pairs (0.54 um), which keeps the rails' order right in the
mirrored copies, and its width up to whole sites, from an aspect of 1.38:1.

==========================================================  ============
Item                                                        Value
==========================================================  ============
Cells after the scan swap (23,801 cells, 7,995 registers)   4,661.8 um2
Taps, clock tree, hold buffers and repair (5%)              233.1 um2
Four fakeram_256x64 and one fakeregfile_32x46               2,911.1 um2
Core area at 56%                                            13,939 um2
Core, 2,557 sites by 374 rows                               138.078 x 100.980 um
Die, with 0.432 um at the sides and 0.54 um at top and      138.942 x 102.060 um
bottom
Aspect of the core                                          1.367:1
Utilization after placement and repair                      56.1%
Utilization after routing, with the clock tree and hold     59.0%
buffers
==========================================================  ============

The tree and hold repair take more than the 5% allowed for them. Hold repair adds about 3,800
buffers (308 um2), most of them on the scan inputs and behind the input ports, whose budgets allow
a minimum delay of 0 (see "Clock tree").

The margin between core and die keeps the rails and straps off the die edge, so that only the M6
straps become supply pins. The die height is a whole number of row pairs, and the top relies on it.

Macros
~~~~~~

The macros are found by their cell names and placed in name order.

=======================  ====================  ===========  ===============================
Macro                    Place                 Orientation  Reason
=======================  ====================  ===========  ===============================
Banks 0 and 1            west edge, stacked    MY           pins face the centre
Banks 2 and 3            east edge, stacked    R0           pins face the centre
Table register file      north edge, centred   R0           next to the table logic
=======================  ====================  ===========  ===============================

Each stack is flush with the core's north edge, to within one M4 track, so that the 17 um below
the banks stay free for the pin field's registers. The two banks of a stack stand two M4 tracks
(0.096 um) apart. The lowest pin of the upper bank lies 0.048 um above its edge, and a wire to it
must keep 0.072 um from the wide M4 obstruction of the bank below, which the router could not do
with the banks abutted (see the run record "Routing the bank group"). Macro origins lie on the M4
track pitch (0.048 um), so the macros' pins meet the tracks. Each macro has a 2 um halo with no rows and a
placement blockage over it, which leaves room for the hold buffers on its inputs. Taps stand every
20 um in a checkerboard, and every cut row ends in a tap, so the short rows beside the macros are
covered.

Pins
~~~~

All 394 signal pins are on the south edge, on M5, one every third track with room left for the M5
straps, 65 um of edge in all, centred. They are grouped along the edge in the order of the data
flow, from west to east:

===============================  =====================  ====================================
Group                            Pins (um from west)    Connects to
===============================  =====================  ====================================
``req_beat[107:0]``              36.9 to 52.3           lanes 0 and 1, west banks
Request header and credit        54.9 to 63.4           input register, operation control
Clock, reset, scan, ECC          63.5 to 67.0           middle of the pin field
Responses and release            67.1 to 84.1           output sequencer
``req_beat[215:108]``            86.6 to 102.0          lanes 2 and 3, east banks
===============================  =====================  ====================================

Power
~~~~~

M1 and M2 rails follow the rows. M5 straps (0.12 um) and M6 straps (0.288 um) run every 5.4 um,
and the M6 straps are the partition's supply pins. The banks' M4 supply pins are joined to the M5
straps over them. The table's register file has M5 straps of its own every 1.08 um, joined to its
eleven M4 supply pins and to the M6 straps, because the core's straps crossed it only once. The
core's M5 straps are aligned so that a pair stands just outside the table's halo on each side,
where the rows end against it. Signals route on M2 to M6; M1 carries the rails and the cells' pins
only.

The partition's share of the static IR drop is 1% (7 mV). At the workload's power of 37.5 mW
(32.2 mW of it in the macros, from their Liberty views and the specification's macro power) the
drop is estimated as follows, with every M6 strap fed at its full length:

======================================  ==========  ==========
Grid                                    VDD         VSS
======================================  ==========  ==========
Table crossed by one core strap         2.54%       2.43%
Table straps every 1.08 um              0.89%       0.98%
Core straps aligned to the table        0.56%       0.56%
======================================  ==========  ==========

The figures rest on the macros' typical-only views and on the power that the specification
assumes for them, so they are estimates.

Clock tree
~~~~~~~~~~

The tree of ``core_clk`` is built after placement with buffers of drive 4 to 12 and a BUFx12 root,
and its wires are priced as routed on M5 (M4 to M6 for clocks). The builder's skew bound comes from
the tool settings (``PNR_CTS_FLAGS``, 25 ps). The macros' clock pins are taken off the net while
the tree is built, so that the builder puts no separate macro tree ahead of the registers. Each pin
then gets a buffer of its own, a copy of the leaf buffer that clocks the register nearest to it,
driven from that buffer's input, so that it is clocked with the registers around it. Only the
leaves that come from the same port or clock gate as the pin's net serve: the macros are clocked
straight from ``core_clk`` in the netlist, so they may never land behind one of the bank group's
clock gates. A macro's clock pin loads 25 fF, as much as about fifty registers, which is why it
does not hang on the leaf itself (see the run record "Macro clocks on the register tree").

After the tree the constraints are read again with the tree counted as built, so that the port
budgets count from the registers' mean clock arrival. Setup and hold are then repaired at SS and FF
together. Hold keeps 6 ps in hand, because flat timing reads hold inside a partition 4 to 6 ps
worse than the partition alone.

Routing and the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing runs first in its own stage. It is judged there by its crowding report and its
timing on the routed estimates, and stops the flow on any overflow. Setup and hold are repaired
again on its estimates. Detailed routing follows on M2 to M6, and the router cures antenna
violations at its end (ASAP7 has no antenna rules, so the check finds none by construction). Every
row is then filled, and the taps stay.

The ECO stage reads the filled, routed database and times it on extracted wires. Where hold misses
5 ps or setup fails, it takes the fillers out, repairs, routes the changed nets and fills again
(``flow/cst_bank_group/eco.tcl``). It then checks the route, the antennas, the placement and the
fill, and writes the final database (``6_final.odb`` for the flow, ``6_final.def``), the netlist,
the extracted parasitics and the constraints as read. The GDS is the final DEF with the cells'
own layouts merged in. The kit has no layout of ``fakeram_256x64`` or ``fakeregfile_32x46``, so
they stay empty cells in it, and sign-off takes them as black boxes by their LEF pins.

Views for the top
~~~~~~~~~~~~~~~~~

``make handoff-cst_bank_group`` builds what the top reads:

==============================================  ==============================================
File (in ``build/cst_bank_group``)              Content
==============================================  ==============================================
``6_final.gds``                                 layout, cells merged, macros empty
``cst_bank_group.lef``                          abstract with every used layer blocked over the
                                                die, written at SS
``cst_bank_group_ss.lib``, ``_tt.lib``,         timing views on the extracted wires, one corner
``_ff.lib``                                     a session
``cst_bank_group.v``                            netlist without fillers and taps
``cst_bank_group.spef``                         extracted parasitics
``cst_bank_group.sdc``                          the flow's constraints as read after the tree
==============================================  ==============================================

Each timing view is written in a session with only its corner loaded, because with several
corners loaded the fast view takes the slow clock-to-output. The views are written without the
constraints' driving cells, which the timing model would otherwise count into every arc.

Top level
---------

Outline
~~~~~~~

The die is built around the partition's outline. Its height stacks the south channel, a
partition, the band, a partition and the north channel. Its width then follows from the aspect of
1.2:1, and the port strips at the west and east edges take up what the partitions and the middle
channel leave.

===============================  ============  ===========================================
Item                             Size (um)     Set by
===============================  ============  ===========================================
South channel                    7.56          AHB, scan, clock and reset pins, at most 8
Partitions                       2 x 102.06    partition outline
Band                             56.16         about 1,460 bus wires across its middle
North channel                    1.62          row pairs left over, at most 8
Die height                       269.46
Port strips                      19.01, 18.74  aspect of 1.2:1, at least 12
Partitions                       2 x 138.94    partition outline
Middle channel                   7.94          at most 8
Die width                        324.43        aspect 1.204:1
===============================  ============  ===========================================

Each partition origin lies on a grid of 0.432 um in x (whole sites and M5 tracks) and 0.54 um in
y (row pairs), so a copy's pins stay on the top's tracks whether it is turned R0 or MX.

Placement
~~~~~~~~~

``u_bank_group0`` is north-west and ``u_bank_group1`` north-east in R0, ``u_bank_group2``
south-west and ``u_bank_group3`` south-east in MX, so every pin field faces the band. One queue
macro stands in each port strip, level with the middle of the band, flush with the die edge, its
pins facing the centre (MY in the west strip, R0 in the east). The strip that comes first by name
serves the west ports. Partitions keep a 1 um halo and the queues 2 um.

Pins
~~~~

=======================================  ============  =========  ===============================
Ports                                    Edge          Layers     Place
=======================================  ============  =========  ===============================
``sc0_*``                                west          M4, M6     44 um north of the west queue
``sc1_*``                                west          M4, M6     44 um south of the west queue
``sc2_*``                                east          M4, M6     44 um north of the east queue
``sc3_*``                                east          M4, M6     44 um south of the east queue
AHB-Lite, scan, clocks and resets        south         M5, M7     16 um under the middle channel
Supplies                                 over the die  M9         the mesh's straps
=======================================  ============  =========  ===============================

The sub-core pins keep clear of the queues, whose obstructions would block their M4 wires (see
the run record "Top sub-core pins beside the queue macros").

Bus routes
~~~~~~~~~~

A request flit enters at a strip's pins and is registered in the strip. Its header and beats then
run along the band on M4 and M6 to the ownership stage in the middle and to the request crossbar of
each bank group, whose output registers sit in the band at that partition's pin field, and turn
north or south into the field on M5. A descriptor leaves a partition's pin field into the band,
runs to both strips' receive FIFOs, and passes the port's arbiter, the queue or its bypass, and the
port output register in the strip next to its pins. The AHB-Lite, scan, clock and reset wires come
up from the south edge through the middle channel to the band. The top routes on M2 to M7, and
only M7 crosses the partitions.

Power
~~~~~

Rails and M5/M6 straps as in the partition cover the top's rows. M7 straps (0.544 um every 5.4 um)
run over everything and join the partitions' M6 pins. M8 straps (1.6 um every 10.8 um) and M9
straps (1.6 um every 21.6 um) cover the die, and the M9 straps are the top's supply pins. Cuts
between M6 and M7 stand 0.078 um apart and those between M8 and M9 0.114 um apart, as the kit's cut
spacing needs.

The top's share of the static IR drop is 2% (14 mV). Each partition draws its own 37.5 mW, about
54 mA a rail, through its M6 pins, against 15.6 mW for the top's cells and queues. With every M9
strap fed at its full length, the drop at the partitions was estimated as follows:

=====================================  ==========  ==========
Grid over the partitions               VDD         VSS
=====================================  ==========  ==========
M7 every 10.8 um, M8 every 21.6 um     2.50%       2.50%
M7 every 5.4 um, M8 every 10.8 um      1.44%       1.38%
=====================================  ==========  ==========

The figures rest on the macros' typical-only views and on the power that the specification
assumes for them, so they are estimates (see the run record "Static drop of the top").

Clock trees
~~~~~~~~~~~

The trees of ``core_clk`` and ``hclk`` are built after placement as in the partition (BUFx12 root,
buffers of drive 4 to 12, wires priced on M5, skew bound from ``PNR_CTS_FLAGS``). Each partition's
``core_clk`` pin is a sink whose insertion delay the tree builder takes from the partition's timing
view, so the tree reaches the pin early by that delay:

=============================================  ==========  ==========
Latency from the root (ps)                     SS          FF
=============================================  ==========  ==========
Partition's own tree, from its view            192 to 242  114 to 148
Registers of both levels                       378 to 482  223 to 281
=============================================  ==========  ==========

The second row counts each partition's own tree from its view and the 5% derates. The partitions
lie at the early end of that span at both corners, and sign-off reads a skew of 10 ps among the
top's registers and 5 ps among those at its ports. Each queue macro's
``wclk`` and ``rclk`` are driven by a clock gate of its strip, and they stay on that gate while the
tree is built, because moving them to a leaf of the register tree would drop the gate's enable.
Only a queue clock pin that hangs on a clock port itself would be taken off and hung on the
register tree through a buffer of its own. After the tree the flow checks that every queue clock
pin is still clocked from its gate, or from a copy of it with the same enable, and from
``core_clk``, and stops otherwise.

After the trees the constraints are read again with the trees counted as built, and setup and hold
are repaired at SS and FF together, with the partition's view of each corner. Hold keeps 10 ps in
hand while the wires are estimates. The buffer that ``buffer_ports`` puts at each port is kept out
of later repairs, because setup repair took out the one on ``hresetn``, whose only load is the
first stage of its synchronizer, and sign-off wants a buffer at every port.

Routing and the final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top follows the partition's stages (global route with its overflow check, detailed route,
fill, the ECO stage in ``flow/cst_top/eco.tcl``, final views). Signals route on M2 to M7, and over
the partitions only M7 is free, since the partitions' abstracts block M1 to M6 across their
outlines. ``make handoff-cst_top`` builds the GDS, netlist, parasitics and constraints in
``build/cst_top``. The GDS is the final DEF with the cells' layouts and each partition copy filled
from the partition's own GDS. The queue macros have no layout and stay empty cells.

Scan chains
-----------

Plain flops are swapped for SDFH scan flops after the floorplan, with the enable on ``scan_en``.
After the first global placement each clock domain's registers are split by x into stripes, one a
chain, and each chain runs north through the west half of its stripe and back south through the
east half, so that it starts and ends near the pins. No chain ends on the first stage of a
synchronizer.

====================  =========================================  ===================
Chain                 Registers                                  Length (registers)
====================  =========================================  ===================
Partition 0 to 3      bank group's ``core_clk`` registers        2,160 or 2,161
Top 0 to 3            the four chains of bank group 0 to 3       7,995
Top 4                 top's ``core_clk`` registers               9,161
Top 5                 top's ``hclk`` registers                   62
====================  =========================================  ===================

Checks
------

``make check-floorplan`` holds the placed levels and the flow's settings to the targets above:
utilization 56% within 2 points at placement, aspect, row pairs, macro orientation, halos, taps
within 30 um, pin edges and layers, supply pin layers, channels of at most 8 um, partition origins
on the grid, queues in the strips, routing layers, and every chain traced from its input to its
output through every scan register exactly once. ``make check-floorplan-negative`` runs it on
``tests/cases/bank_turned.def``, in which one bank is turned R180, and passes only if the check
fails there on the orientation.
