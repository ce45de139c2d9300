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

==========================  ====================  ====================
Figure, layout run 46       ``cst_bank_group``    ``cst_top``
==========================  ====================  ====================
Groups (in pin-field fences)  21                  41 (5)
Spare cells, ties apart     315                   615
Share of placed cells       1.1% of 28,552        1.9% of 32,320
Farthest cell from a group  24.6 um               26.6 um
Routed utilization          56.74%, 56.45%        77.39%, 77.29%
with and without spares
Setup, hold at sign-off     +38.3, +10.2 ps       +49.5, +9.9 ps
Release 1.1                 +43.7, +9.8 ps        +43.1, +11.5 ps
==========================  ====================  ====================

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

What was not done
-----------------

The patch is written by hand against the synthesized netlist. The stage finds its nets by the
registers that feed them and fails if a structure it expects is not there, and equivalence proves
the result, but a change of synthesis or of 1.2's layout would need the patch to be read again.
