Floorplan of tipperary-cst
==========================

The top level ``cst_top`` holds four copies of the bank group partition ``cst_bank_group``, two
north and two south of a horizontal band through the middle of the die. Sub-core requests enter on
the west and east edges, are registered, run along the band and turn north or south into the pin
field of their bank group, which faces the band. Descriptors come back through the band to the
receive FIFOs of both port strips and leave by the pins of their port.

Every figure in this note was measured on the final layouts of layout run 43, at both levels, in
"Layout runs", which the release run of 1.1 built again. ``flow/common/floorplan_figures.py`` prints them all from the final
DEFs and the log of the top's global route, so after a new layout you can refresh the note from
its output::

   $PYTHON_EXE flow/common/floorplan_figures.py build

Bank group partition
--------------------

The partition's die is 142.128 x 102.060 um, and its core is 141.264 x 100.980 um (374 rows, 1.40:1).
The two banks of each side stack 84.1 um high against the west and east edges, the table's register
file stands against the north edge, and the rows south of the banks hold the pin-field logic.

Pins
~~~~

All 394 signal pins are on the south edge, on M5, at a pitch of 0.144 um (three tracks) with a few
wider gaps. They take the middle 65.1 um of the edge and are grouped in the order of the data flow:

==============================  ====  =======================  ==================================
Group                           Pins  From the west edge (um)  Serves
==============================  ====  =======================  ==================================
``req_beat[107:0]``             108   38.460 to 53.868         lanes 0 and 1, west banks
Request header, ``req_credit``  53    56.460 to 63.948         input register, operation control
Clock, reset, scan, ECC         21    65.244 to 68.124         clock tree, scan chains, ECC
Responses and release           104   68.700 to 85.692         output sequencer
``req_beat[215:108]``           108   88.140 to 103.548        lanes 2 and 3, east banks
==============================  ====  =======================  ==================================

The supply pins are the M6 straps of the grid, 19 for VDD and 19 for VSS, each 0.288 um wide and
as long as the core is wide.

Power grid
~~~~~~~~~~

=======  ==========  ==========  ==============  ================================================
Layer    Width (um)  Pitch (um)  Straps a net    Where
=======  ==========  ==========  ==============  ================================================
M1, M2   0.018       0.54        187 or 188      rails along the rows
M5       0.120       5.4         27              vertical, over the whole core, banks included
M5       0.120       1.08        6               vertical, over the table's register file only
M6       0.288       5.4         19              horizontal, across the core, supply pins
=======  ==========  ==========  ==============  ================================================

The pitch is that of one net, and the VDD and VSS straps of a layer stand side by side.

Top level
---------

Outline and channels
~~~~~~~~~~~~~~~~~~~~

The top's die is 317.088 x 263.520 um (1.203:1, 83,559 um2), with a core of 316.224 x 262.440 um.
Its height stacks the two channels, two copies and the band, and its width is 1.2 times that
height, so the strips take what the copies and the middle channel leave. Widths are measured from
the die edge or between the copies' boxes:

=====================================  ==========  =================================================
Channel                                Width (um)  Contents
=====================================  ==========  =================================================
South channel, die edge to south row   1.620       rows only, no signal wire
Band, y = 103.680 to 159.840 um        56.160      ingress registers, ownership table, crossbars,
                                                   receive FIFOs, request and response buses
North channel, north row to die edge   1.620       rows only, no signal wire
Middle channel, between the columns    7.776       AHB-Lite, scan, clock and reset pins at its
                                                   south end, the register slave, their wires
West strip, die edge to the copies     12.528      ``sc0_`` and ``sc1_`` pins, west queue macro
East strip, copies to the die edge     12.528      ``sc2_`` and ``sc3_`` pins, east queue macro
=====================================  ==========  =================================================

The south, north and middle channels must stay at most 8 um wide.

Copies of the partition
~~~~~~~~~~~~~~~~~~~~~~~

=================  ==================  ===========  ======================  ========================
Instance           Origin (um)         Orientation  Pin field, x (um)       Faces the band at y (um)
=================  ==================  ===========  ======================  ========================
``u_bank_group0``  12.528, 159.840     R0           50.976 to 116.088       159.840, south edge
``u_bank_group1``  162.432, 159.840    R0           200.880 to 265.992      159.840, south edge
``u_bank_group2``  12.528, 1.620       MX           50.976 to 116.088       103.680, north edge
``u_bank_group3``  162.432, 1.620      MX           200.880 to 265.992      103.680, north edge
=================  ==================  ===========  ======================  ========================

The origin is the lower left corner of the copy's box. Its offset from the core corner must be a
whole multiple of 0.432 um in x (sites and M5 tracks) and of 0.54 um in y (row pairs), so that the
copy's pins stay on the top's tracks in both orientations. The offsets are 28 or 375 such steps in
x and 2 or 295 row pairs in y.

One queue macro stands in each strip, flush with the die edge and level with the band, from
y = 117.744 to 145.744 um. It is turned MY in the west strip and R0 in the east strip.

Pins
~~~~

======================  ====  ============  ==============  ====================  ==================
Ports                   Pins  Edge          Layers (pins)   Span (um)             Pitch (um)
======================  ====  ============  ==============  ====================  ==================
``sc0_req_*``           297   west          M4 170, M6 127  y 147.756 to 191.724  M4 0.096, M6 0.128
``sc0_rsp_*``           98    west          M4 56, M6 42    y 161.868 to 167.184  M4 0.096, M6 0.128
``sc1_req_*``           297   west          M4 170, M6 127  y 71.820 to 115.728   M4 0.096, M6 0.128
``sc1_rsp_*``           98    west          M4 55, M6 43    y 94.860 to 101.648   M4 0.096, M6 0.128
``sc2_req_*``           297   east          M4 170, M6 127  y 147.756 to 191.724  M4 0.096, M6 0.128
``sc2_rsp_*``           98    east          M4 56, M6 42    y 161.868 to 167.184  M4 0.096, M6 0.128
``sc3_req_*``           297   east          M4 170, M6 127  y 71.820 to 115.728   M4 0.096, M6 0.128
``sc3_rsp_*``           98    east          M4 56, M6 42    y 96.300 to 101.648   M4 0.096, M6 0.128
AHB-Lite                86    south         M5 50, M7 36    x 154.768 to 162.156  M5 0.096, M7 0.128
Scan and ``test_mode``  14    south         M5 10, M7 4     x 154.668 to 162.348
Clocks and resets       4     south         M5 2, M7 2      x 157.260 to 160.332
Supplies                30    over the die  M9              15 straps a net       21.6 a net
======================  ====  ============  ==============  ====================  ==================

The usual pitch is two tracks of the layer, and the response pins of a port lie among its request
pins. The ports north of the queue macros (``sc0_``, ``sc2_``) start just above its 2 um halo and
those south of it (``sc1_``, ``sc3_``) end just below it, so that no pin wire has to pass the
macro. The south pins take the mouth of the middle channel, between the two south copies, so
their wires run straight up the channel to the register slave and the band, and no channel runs
along the south edge.

Bus routes
~~~~~~~~~~

Each sub-core input pin feeds its port's ingress registers (``g_ingress[N]``), which the placer put
in the band, those of ``sc0_`` and ``sc1_`` at x = 106 to 112 um and those of ``sc2_`` and ``sc3_``
at x = 202 to 206 um. The table gives the routed length of each pin's wire, buffers included:

==========  ===============================  ===============================
Ports       Request pins (um)                Response pins (um)
==========  ===============================  ===============================
``sc0_``    98.7 median, 159.5 longest       33.9 median, 141.4 longest
``sc1_``    107.8 median, 178.6 longest      28.9 median, 68.9 longest
``sc2_``    122.4 median, 164.3 longest      30.4 median, 192.9 longest
``sc3_``    118.9 median, 155.0 longest      23.1 median, 134.3 longest
==========  ===============================  ===============================

From the ingress registers the headers and beats run along the band to the ownership table, whose
registers centre on (161.2, 134.2) um near the die centre, and to the four request crossbars. Each
crossbar's output registers (``g_xbar[N]``) drive the 268 request pins of one copy, 216 beat bits
and 52 header and control bits, and every wire reaches its pin on M5. Each copy returns 102
response wires (``rsp_valid``, ``rsp_port``, ``rsp_desc``, ``release_*``). Of these, 95 reach the
receive FIFO registers of both strips (``g_strip[0]`` and ``g_strip[1]``). ``rsp_valid``,
``rsp_port[1]`` and the three release wires end in other logic, and ``rsp_desc[87:86]`` have no
load.

Every top register that meets a copy's pins stands in a fence in front of its pin field: the copy's
crossbar registers, its receive FIFOs in both strips and the two strips' credit registers for it,
1,057 cells in a region as wide as the pin field and 10.8 um deep, at y = 147.960 to 158.760 um for
the north copies and 104.760 to 115.560 um for the south copies. Only these cells may stand there.
The reads of the FIFOs then cross the band to the strips' arbiters, a path between two registers of
the top that its own timing covers. Each strip's output stage (``g_port[*].stage_value``, 192
registers) stands in a fence of its own at the band's middle, centred between the two pin fields
on its strip's side and 40 um wide at a quarter full (x = 63.504 to 103.572 um and 213.408 to
253.476 um, y = 128.790 to 134.460 um). The heads of all four FIFOs meet there, and the fence keeps
the stage's select fanout short. The lengths below are routed from pin to the far ends,
buffers included:

=================  ===============================  ===============================
Copy               Request inputs (um)              Response outputs (um)
=================  ===============================  ===============================
``u_bank_group0``  20.8 median, 62.1 longest        49.5 median, 79.8 longest
``u_bank_group1``  23.0 median, 87.7 longest        32.6 median, 56.4 longest
``u_bank_group2``  20.7 median, 97.3 longest        39.7 median, 115.6 longest
``u_bank_group3``  22.6 median, 80.7 longest        36.1 median, 61.5 longest
=================  ===============================  ===============================

Each copy also has three credit wires, ``rsp_credit[1:0]`` from the fenced credit registers (26 to
42 um) and ``req_credit`` back into the band's logic (29 to 91 um). Without the fences, in layout
runs 38 and 42, the placer drew the east copies' crossbars and the west strip's FIFOs across the
die, and the top took more of the partition's paths than its budgets give ("Partition port
budgets", Release 1.1).

The next table counts the horizontal wires that cross vertical cuts of the band, and the logical
request and response wires (followed through buffers and inverters) that they belong to. The band
has 1,170 tracks on M4 and 878 on M6.

===========================  ======  ======  ======  ===============  ================
Cut at x (um)                M2      M4      M6      Request wires    Response wires
===========================  ======  ======  ======  ===============  ================
12.529, west end of copies   238     378     298     515              305
83.532, west pin field       369     627     428     843              190
158.544, die centre          564     716     494     1,106            6
233.436, east pin field      340     546     441     750              213
304.559, east end of copies  256     410     293     514              327
===========================  ======  ======  ======  ===============  ================

The buses cross the band mostly on M4 and M6, which carry 1,210 wires at the die centre (59% of
their tracks), and M2 carries another 564 there. Almost no response wire crosses the centre any
more, because each copy's FIFOs stand at its own pin field, and the FIFO reads, counted as other
wires, cross it instead. The AHB-Lite, scan, clock and reset wires come up from the south pins
through the middle channel, where 79 wires (M3 35, M5 28, M7 16) cross beside the south copies and
none beside the north copies. No signal wire runs in the north or south channel.

The global route found no overflow. Its log gives the tightest area as (200.6, 143.6) to
(202.9, 145.9) um, at 117% of what detailed routing fills with ease, in the band over the east pin
fields beside the ingress registers of ``sc2_``. Of the die, 2% asks for over 100%, and the demand
above 115% adds up to 110 tracks. Of the global route's wire length, M4 carries 30%, M2 21%, M6
19%, M3 16%, M5 8% and M7 4%.

Bus layers from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the band's long buses follow the plan of "Specification of tipperary-cst",
section Buses of the band. The receive FIFO reads run on M6 with M7 for their vertical hops, the
request data on M4 and M5, and the ownership stage's and the crossbars' wires on M2 to M5. Every
bus wire of 60 um or more starts at a BUFx6f repeater beside its driver and gets another at each
stage length (140 um on M6, 125 um on M4, 110 um on M2). The tables above are those of release
1.1. On the layout of release 1.3 (layout run 66, the same as the release run's) the horizontal
wires across the band's cuts, joined per net, are these:

=======  ===========  ===========  ===========
Cut, x   M2 (use)     M4 (use)     M6 (use)
(um)
=======  ===========  ===========  ===========
12.6     127 (10%)    662 (57%)    91 (12%)
83.5     187 (15%)    838 (72%)    371 (49%)
132.3    308 (25%)    743 (64%)    533 (70%)
162.9    578 (46%)    612 (52%)    526 (69%)
233.4    174 (14%)    702 (60%)    388 (51%)
304.5    127 (10%)    636 (54%)    113 (15%)
=======  ===========  ===========  ===========

Use is of the free tracks: 1,255 on M2 after the rails, 1,170 on M4 and 757 on M6 after the
straps. ``make census`` prints the same table by family (``build/census/cst_top_buses.rpt``).

Power grid
~~~~~~~~~~

=======  ==========  ==========  ============================================================
Layer    Width (um)  Pitch (um)  Where
=======  ==========  ==========  ============================================================
M1, M2   0.018       0.54        rails along the top's rows in the band, strips and channels
M5       0.120       5.4         vertical, in the band, the strips and the middle channel
M6       0.288       5.4         horizontal, across the band, and in the strips and middle
                                 channel beside the copies
M7       0.544       5.4         vertical, over the whole die, 26 a net over each copy
M8       1.600       10.8        horizontal, across the whole die
M9       1.600       21.6        vertical, the whole height, 15 a net, supply pins
=======  ==========  ==========  ============================================================

The pitch is that of one net. Each copy's M6 pins are joined to the M7 straps over it by 494 via
arrays of 4 x 7 cuts for each net, one at every crossing.
