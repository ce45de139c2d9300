Floorplan of tipperary-cst
==========================

The top level ``cst_top`` holds four copies of the bank group partition ``cst_bank_group``, two
north and two south of a horizontal band through the middle of the die. Sub-core requests enter on
the west and east edges, are registered, run along the band and turn north or south into the pin
field of their bank group, which faces the band. Descriptors come back through the band to the
receive FIFOs of both port strips and leave by the pins of their port.

Every figure in this note was measured on the final layouts of layout run 32, at both levels, in
"Layout runs". ``flow/common/floorplan_figures.py`` prints them all from the final
DEFs and the log of the top's global route, so after a new layout you can refresh the note from
its output::

   $PYTHON_EXE flow/common/floorplan_figures.py build

Bank group partition
--------------------

The partition's die is 140.562 x 102.600 um, and its core is 139.698 x 101.520 um (376 rows).

Pins
~~~~

All 394 signal pins are on the south edge, on M5, at a pitch of 0.144 um (three tracks) with a few
wider gaps. They take the middle 65.1 um of the edge and are grouped in the order of the data flow:

==============================  ====  =======================  ==================================
Group                           Pins  From the west edge (um)  Serves
==============================  ====  =======================  ==================================
``req_beat[107:0]``             108   37.740 to 53.148         lanes 0 and 1, west banks
Request header, ``req_credit``  53    55.596 to 63.084         input register, operation control
Clock, reset, scan, ECC         21    64.380 to 67.692         clock tree, scan chains, ECC
Responses and release           104   67.836 to 84.972         output sequencer
``req_beat[215:108]``           108   87.420 to 102.828        lanes 2 and 3, east banks
==============================  ====  =======================  ==================================

The supply pins are the M6 straps of the grid, 19 for VDD and 19 for VSS, each 0.288 um wide and
as long as the core is wide.

Power grid
~~~~~~~~~~

=======  ==========  ==========  ==============  ================================================
Layer    Width (um)  Pitch (um)  Straps a net    Where
=======  ==========  ==========  ==============  ================================================
M1, M2   0.018       0.54        188 or 189      rails along the rows
M5       0.120       5.4         25              vertical, over the whole core, banks included
M5       0.120       1.08        6               vertical, over the table's register file only
M6       0.288       5.4         19              horizontal, across the core, supply pins
=======  ==========  ==========  ==============  ================================================

The pitch is that of one net, and the VDD and VSS straps of a layer stand side by side.

Top level
---------

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The top's die is 325.728 x 270.540 um (1.204:1), with a core of 324.864 x 269.460 um. Widths are
measured from the die edge or between the copies' boxes:

=====================================  ==========  =================================================
Channel                                Width (um)  Contents
=====================================  ==========  =================================================
South channel, die edge to south row   7.560       AHB-Lite, scan, clock and reset pins, part of
                                                   the register slave
Band, y = 110.160 to 166.320 um        56.160      ingress registers, ownership table, crossbars,
                                                   receive FIFOs, request and response buses
North channel, north row to die edge   1.620       rows only, no signal wire
Middle channel, between the columns    7.614       register slave, AHB-Lite, scan, clock and reset
                                                   wires
West strip, die edge to the copies     18.576      ``sc0_`` and ``sc1_`` pins, west queue macro
East strip, copies to the die edge     18.414      ``sc2_`` and ``sc3_`` pins, east queue macro
=====================================  ==========  =================================================

The south, north and middle channels must stay at most 8 um wide.

Copies of the partition
~~~~~~~~~~~~~~~~~~~~~~~

=================  ==================  ===========  ======================  ========================
Instance           Origin (um)         Orientation  Pin field, x (um)       Faces the band at y (um)
=================  ==================  ===========  ======================  ========================
``u_bank_group0``  18.576, 166.320     R0           56.304 to 121.416       166.320, south edge
``u_bank_group1``  166.752, 166.320    R0           204.480 to 269.592      166.320, south edge
``u_bank_group2``  18.576, 7.560       MX           56.304 to 121.416       110.160, north edge
``u_bank_group3``  166.752, 7.560      MX           204.480 to 269.592      110.160, north edge
=================  ==================  ===========  ======================  ========================

The origin is the lower left corner of the copy's box. Its offset from the core corner must be a
whole multiple of 0.432 um in x (sites and M5 tracks) and of 0.54 um in y (row pairs), so that the
copy's pins stay on the top's tracks in both orientations. The offsets are 42 or 385 such steps in
x and 13 or 307 row pairs in y.

One queue macro stands in each strip, flush with the die edge and level with the band, from
y = 124.224 to 152.224 um. It is turned MY in the west strip and R0 in the east strip.

Pins
~~~~

======================  ====  ============  ==============  ====================  ==================
Ports                   Pins  Edge          Layers (pins)   Span (um)             Pitch (um)
======================  ====  ============  ==============  ====================  ==================
``sc0_req_*``           297   west          M4 170, M6 127  y 154.256 to 198.160  M4 0.096, M6 0.128
``sc0_rsp_*``           98    west          M4 56, M6 42    y 168.336 to 173.676  M4 0.096, M6 0.128
``sc1_req_*``           297   west          M4 168, M6 129  y 78.252 to 122.028   M4 0.096, M6 0.128
``sc1_rsp_*``           98    west          M4 58, M6 40    y 102.800 to 122.220  M4 0.096, M6 0.128
``sc2_req_*``           297   east          M4 170, M6 127  y 154.256 to 198.160  M4 0.096, M6 0.128
``sc2_rsp_*``           98    east          M4 56, M6 42    y 168.336 to 173.676  M4 0.096, M6 0.128
``sc3_req_*``           297   east          M4 170, M6 127  y 78.224 to 122.220   M4 0.096, M6 0.128
``sc3_rsp_*``           98    east          M4 56, M6 42    y 102.800 to 108.108  M4 0.096, M6 0.128
AHB-Lite                86    south         M5 50, M7 36    x 155.052 to 169.452  M5 0.096, M7 0.128
Scan and ``test_mode``  14    south         M5 9, M7 5      x 154.896 to 170.796
Clocks and resets       4     south         M5 1, M7 3      x 155.024 to 161.868
Supplies                30    over the die  M9              15 straps a net       21.6 a net
======================  ====  ============  ==============  ====================  ==================

The usual pitch is two tracks of the layer, and the response pins of a port lie among its request
pins. The ports north of the queue macros (``sc0_``, ``sc2_``) start just above its 2 um halo and
those south of it (``sc1_``, ``sc3_``) end just below it, so that no pin wire has to pass the
macro. The south pins take 16 um of the south edge, centred under the middle channel.

Bus routes
~~~~~~~~~~

Each sub-core input pin feeds its port's ingress registers (``g_ingress[N]``), which the placer put
in the band. Those of ``sc0_`` and ``sc1_`` lie about 45 um from the west edge. Those of ``sc2_``
centre on x = 190.1 um, and those of ``sc3_`` are spread over both halves of the band around the die
centre, so the east ports have the long input wires. The table gives the routed length of each
pin's wire, buffers included:

==========  ===============================  ===============================
Ports       Request pins (um)                Response pins (um)
==========  ===============================  ===============================
``sc0_``    48.6 median, 113.1 longest       32.2 median, 58.2 longest
``sc1_``    45.1 median, 181.1 longest       24.8 median, 133.5 longest
``sc2_``    136.0 median, 182.6 longest      31.9 median, 165.2 longest
``sc3_``    153.2 median, 208.6 longest      21.4 median, 334.2 longest
==========  ===============================  ===============================

From the ingress registers the headers and beats run along the band to the ownership table, whose
registers centre on (118.2, 143.9) um, and to the four request crossbars. Each crossbar's output
registers (``g_xbar[N]``) drive the 268 request pins of one copy, 216 beat bits and 52 header and
control bits, and every wire reaches its pin on M5. Each copy returns 102 response wires
(``rsp_valid``, ``rsp_port``, ``rsp_desc``, ``release_*``). Of these, 95 reach the receive FIFO
registers of both strips (``g_strip[0]`` and ``g_strip[1]``). ``rsp_valid``, ``rsp_port[1]`` and
the three release wires end in other logic, and ``rsp_desc[87:86]`` have no load. The lengths below
are routed from register to pin, buffers included:

=================  =============  ===============================  ===============================
Copy               Request wires  Crossbar register to pin (um)    Pin to receive FIFOs (um)
=================  =============  ===============================  ===============================
``u_bank_group0``  268            39.9 median, 94.2 longest        174.2 median, 191.6 longest
``u_bank_group1``  268            103.4 median, 147.5 longest      59.9 median, 95.7 longest
``u_bank_group2``  268            42.8 median, 204.5 longest       158.2 median, 184.6 longest
``u_bank_group3``  268            109.8 median, 160.7 longest      60.4 median, 85.6 longest
=================  =============  ===============================  ===============================

The crossbar registers of ``u_bank_group0`` and ``u_bank_group2`` stand in the band at the east end
of their pin fields (median x = 115.0 and 114.4 um). Those of ``u_bank_group1`` and
``u_bank_group3`` stand near the die centre (median x = 140.0 and 137.2 um), about 100 um west of
their pin fields, which gives the east copies the long request wires. The receive FIFO registers of
both strips gather in the band, mostly in its east half (median x = 175.5 and 241.1 um), and only
about a fifth of them stand in the strips. The west copies therefore have the long response wires.
The port budgets allow for this placement (see "Budgets from the built top" in "Partition port
budgets"). Each copy also has three credit wires, ``rsp_credit[1:0]`` from the two strips'
registers and ``req_credit`` back into the band's logic, from 17 to 150 um long.

The next table counts the horizontal wires that cross vertical cuts of the band, and the logical
request and response wires (followed through buffers and inverters) that they belong to. The band
has 1,170 tracks on M4 and 878 on M6.

===========================  ======  ======  ======  ===============  ================
Cut at x (um)                M2      M4      M6      Request wires    Response wires
===========================  ======  ======  ======  ===============  ================
18.577, west end of copies   230     443     288     511              296
88.860, west pin field       262     483     416     860              228
162.864, die centre          514     602     601     1,079            349
237.036, east pin field      357     582     445     725              328
307.313, east end of copies  235     349     333     513              281
===========================  ======  ======  ======  ===============  ================

The buses cross the band mostly on M4 and M6, which carry 1,203 wires at the die centre (59% of
their tracks), and M2 carries another 514 there. The AHB-Lite, scan, clock and reset wires come up
from the south pins through the middle channel, where 64 wires (M3 24, M5 13, M7 27) cross beside
the south copies and none beside the north copies.

The global route of run 32 found no overflow. Its log gives the tightest area as (131.1, 136.8) to
(133.4, 139.1) um, at 121% of what detailed routing fills with ease, in the middle of the band
10.8 um east of the west pin field and next to the ownership table. Of the die, 1% asks for over
100%, and the demand above 115% adds up to 182 tracks. Of the global route's wire length, M4
carries 32%, M2 22%, M6 19%, M3 15%, M5 7% and M7 3%. The stage's crowding report
(``5_1_grt.crowding.rpt``) was empty in that run, so these figures come from its log.

Power grid
~~~~~~~~~~

=======  ==========  ==========  ============================================================
Layer    Width (um)  Pitch (um)  Where
=======  ==========  ==========  ============================================================
M1, M2   0.018       0.54        rails along the top's rows in the band, strips and channels
M5       0.120       5.4         vertical, in the band, the south channel, the strips and the
                                 middle channel
M6       0.288       5.4         horizontal, across the band and the south channel, and in
                                 the strips and middle channel beside the copies
M7       0.544       5.4         vertical, over the whole die, 26 a net over each copy
M8       1.600       10.8        horizontal, across the whole die
M9       1.600       21.6        vertical, the whole height, 15 a net, supply pins
=======  ==========  ==========  ============================================================

The pitch is that of one net. Each copy's M6 pins are joined to the M7 straps over it by 494 via
arrays of 4 x 7 cuts for each net, one at every crossing.
