Spare cells and the metal-only ECO
==================================

Release 1.1 had no spare cells, so any functional fix after tape-out would have needed new base
layers. Release 1.2 lays spare cell groups into both levels, and release 1.2.1 uses them for one
functional change to the top, the RECONV_CTRL register with its HOLD_OFF bit, as a metal-only ECO
on 1.2's routed top. The plan's section Spare cells gives the mix, the 25 um distance and the
count. This record gives the layouts (layout runs 46 and 47) and what the ECO changed.

Spare groups
------------

The flow sites the groups after global placement (``flow/common/spare_cells.tcl``), before the
scan chains are stitched, so the spare flops join their domain's chain and the clock tree is built
over them. The first build named each group's tie net as its tie cell, which the sign-off
command's netlist reader refused (a cell and a net of one name), so the net is now
``spare_NN_low``.

====================================  ====================  ====================
Figure, layout run 46                 ``cst_bank_group``    ``cst_top``
====================================  ====================  ====================
Groups, in pin-field fences           21                    41, 5
Spare cells, ties apart               315                   615
Share of placed cells                 1.1% of 28,552        1.9% of 32,320
Farthest cell from a group            24.6 um               26.6 um
Routed utilization                    56.74%                77.39%
Routed utilization without spares     56.45%                77.29%
Setup, hold at sign-off               +38.3, +10.2 ps       +49.5, +9.9 ps
Release 1.1                           +43.7, +9.8 ps        +43.1, +11.5 ps
====================================  ====================  ====================

The census measures the distance to each group's centre after legalization, so 53 of the top's
cells lie up to 1.6 um beyond the 25 um that the siting aims at. Repair sized 14 of the top's 82
spare flops up (SDFHx2 to SDFHx4) where their scan links are long. The partition's die and
the top's die are those of 1.1.

The ECO
-------

The change is kept as patches (``eco/rtl.patch``, ``eco/tb.patch``) that make applies to a copy
in ``build/eco``. The ECO stage (``flow/common/eco_metal.tcl`` with ``flow/cst_top_eco/patch.tcl``)
reads 1.2's ``build/cst_top/6_final.odb``, fixes every cell in place, opens an incremental route,
takes the nearest free spare of each kind for each gate, moves seven existing pins to new nets,
routes the changed nets and checks that no cell was added, removed, moved, resized or turned. The
gates, in the order in which the stage builds them:

=========================  =========================================================  ===========
Function                   Gates                                                      Spares
=========================  =========================================================  ===========
Slave address decode       Index bit 2 reads 0 at the compare for index 13 alone, so  NAND2,
                           0x034 passes as a register address                         OAI21, INV
Write enable               Index bits 3 and 2, and the existing write strobe          NAND2, NOR2
HOLD_OFF register          Spare flop on ``core_clk``, its hold mux and its reset     NOR2,
                           from its own NOR2                                          AOI21,
                                                                                      NOR2, flop
Read back                  Bit 0 of the read data register takes HOLD_OFF             NOR2,
                                                                                      AOI21, INV
Mask, each of 4 ports      The ownership stage stores NOT hold OR HOLD_OFF            INV, NAND2
Distribution               One buffer from the flop to the four ports                 BUFx2
=========================  =========================================================  ===========

Figures of the stage (``build/cst_top_eco/eco.rpt``):

======================================  ===========================================
Spare cells used                        21: 6 INVx1, 6 NAND2x1, 4 NOR2x1, 2 AOI21x1,
                                        1 OAI21x1, 1 BUFx2, 1 SDFHx1
Pins of existing cells moved            7
New nets, nets rerouted                 20, 25 (the changed nets, the groups' tie
                                        nets and the nets that lost a pin)
Wire added                              450.9 um
New paths, worst setup slack            276.1 ps at SS, 694.4 ps at FF
New paths, worst hold slack             55.2 ps at SS, 26.0 ps at FF
Cells added, removed, moved, resized    0 (own check in the stage, and [frozen] in
                                        sign-off)
======================================  ===========================================

The worst new setup path ends at bit 0 of the register read data, through the read-back gates.
The worst new hold path ends at the HOLD_OFF flop, from the write strobe.

An equivalence proof of the ECO'd netlist against the patched RTL passed, and the same proof of
1.2's netlist against it failed, as it must. The router's incremental session first took the
fillers out, which would have changed the base layers, so the stage sets every cell FIRM for the
route and restores each one's status afterwards.

Repair buffers by net family
----------------------------

``make census`` (``build/census/cst_top_buffers.rpt``) classes the top's electrical repair buffers
by the net family that their chain serves, with the routed wire that each buffer drives, for a
later judgement of whether the long buses would need fewer buffers on M6 and M7. The first rows
for layout run 46 (release 1.2), in um of driven wire (the report also names each family's
longest net and its buffer):

.. code-block:: text

   family                                               buffers chains   wire um      M2      M3      M4      M5      M6      M7   high
   logic to g_strip.u_strip.g_port.stage_value              896    394   37360.4 12572.1  2665.9 11496.7  1771.5  8248.0   606.1  23.7%
   scN_req_data                                             639    599   31138.1  7199.6  1822.7 11612.2  1920.2  7673.9   909.5  27.6%
   u_ownership.g_port.op_inverted                           485    464   17752.5  5185.7  2030.0  4533.6  1380.8  4010.8   611.5  26.0%
   g_xbar.u_xbar.req_data                                   395    319   17118.8  4332.3  1331.9  4390.9  1671.0  4334.1  1058.5  31.5%
   scan_en                                                  235      1    3933.5   571.8  1099.1   625.6   611.7   675.6   349.7  26.1%
   scan chain                                                45     40    2076.0   518.3   146.8   486.6   187.1   488.4   248.7  35.5%
   scN_req_hdr                                               43     34    1972.9   370.1   116.6   689.0   108.7   616.3    72.2  34.9%
   partition rsp_desc                                        31     29     980.4   126.7    84.9   335.9   114.0   308.5    10.4  32.5%
   g_ingress.u_ingress.main_select                           31     31     781.6   106.4   297.5   110.4   192.0    25.0    50.2   9.6%
   partition req_beat                                        13     12     655.8   175.3    20.9   197.2    92.2   103.9    66.2  25.9%
   g_ingress.u_ingress.main_flit                             20     20     567.5    56.9    41.7   221.5    19.5   202.5    25.3  40.1%
   logic to g_strip.u_strip.queue_write_data                 32     31     399.9    47.7    87.5    74.6    24.4   149.2    16.5  41.4%
   partition scan_in                                          5      4     383.8    13.7    45.1    45.4    10.5    70.0   199.1  70.1%
   g_strip.u_strip.g_port.stage_value                        23     23     379.8   101.6    74.2    97.9    34.1    18.2    53.8  19.0%
   all                                                     3032   2109  119281.8 32173.8 10458.0 35604.6  8478.9 28046.2  4520.3  27.3%

``make census-eco`` gives the same table for layout run 47 (release 1.2.1): the same 3,032 buffers,
with 0.7 um more wire on the ``scan_en`` family, where the router moved a neighbour of the changed
nets. The partition has 7 such buffers (4 on ``scan_en``, 3 on the splitter's quad frames).

What was not done
-----------------

The patch is written by hand against the synthesized netlist. The stage finds its nets by the
registers that feed them and fails if a structure it expects is not there, and equivalence proves
the result, but a change of synthesis or of 1.2's layout would need the patch to be read again.
