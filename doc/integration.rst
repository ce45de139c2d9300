Integration of tipperary-cst
============================

``cst_top`` is delivered as a hard macro for the shader core, about 312 x 260 um (planned), with the
four bank group partitions and the two queue macros inside it. It routes on M1 to M7 and takes power
on M9. The ports, the operations and the registers are specified in "Interface of tipperary-cst".
Sizes and timing in this note are planned figures. The README's table of targets gives the measured
ones and says whether the unit is signed off.

Clocks and resets
-----------------

Drive ``core_clk`` at up to 900 MHz and ``hclk`` at up to 450 MHz. The unit assumes no phase or
frequency relation between them, so they may come from unrelated sources. Every port except AHB-Lite
is timed to ``core_clk``, and AHB-Lite to ``hclk``.

``core_rst_n`` and ``hresetn`` are active low and may assert and release at any time, because each
is synchronized inside the unit. Hold each one low for at least the length given in "Interface of
tipperary-cst", section Clocks and resets, with the clocks named there running. Either reset may be
used alone. A fabric reset alone leaves the depth limits and the ECC counts as they were, and a core
reset alone makes register accesses end with ERROR until it has ended. While the core is in reset,
every ``scN_req_ready`` and ``scN_rsp_valid`` is low.

In ``test_mode`` both synchronizers are bypassed, and the reset pins act directly on the registers
of their domain.

Port timing budgets
-------------------

The unit is closed against the budgets below. They count from the mean arrival of the
clock at the unit's port registers, so the chip's clock tree must bring the sub-cores' port
registers and the register fabric's to that same arrival.

=============  ========  ================  =================  =================  ====
Ports          Clock     Input delay (ps)  Output delay (ps)  Driver assumed     Load
=============  ========  ================  =================  =================  ====
``sc*_req_*``  core_clk  0 to 445          0 to 555           BUFx2_ASAP7_75t_R  4 fF
``sc*_rsp_*``  core_clk  0 to 445          0 to 555           BUFx2_ASAP7_75t_R  4 fF
``ahb_*``      hclk      0 to 1,220        0 to 1,220         BUFx2_ASAP7_75t_R  4 fF
=============  ========  ================  =================  =================  ====

For a sub-core this means:

* Its request outputs and ``scN_rsp_ready`` must be stable within 445 ps of the clock edge, clock to
  output and wire to the unit's pin included.
* It has 555 ps from the unit's pin to the setup of its own registers for ``scN_req_ready``,
  ``scN_rsp_valid`` and ``scN_rsp_desc``.
* With minimum delays of 0, the unit meets hold for inputs that change right at the clock edge,
  and the sub-core's registers must meet hold on the unit's clock-to-output alone.

The AHB-Lite fabric has 1,220 ps of the 2,222 ps cycle on each side in the same way. The partitions'
own port budgets are internal to the unit and are given in "Partition port budgets".

Pins
----

=====================================================  =========  ======
Pins                                                   Edge       Layers
=====================================================  =========  ======
``sc0_*``, ``sc1_*``                                   west       M4, M6
``sc2_*``, ``sc3_*``                                   east       M4, M6
``ahb_*``, ``scan_*``, ``test_mode``                   south      M5, M7
``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``    south      M5, M7
``VDD``, ``VSS``                                       whole die  M9
=====================================================  =========  ======

Each sub-core has 395 pins, so each of the west and east edges carries 790. Sub-cores 0 and 1 must
sit to the west of the unit and 2 and 3 to the east, because the buses run straight from those pins
to the port strips. Bits 63:54 of every lane in ``scN_req_data`` are reserved and dropped at the
port register, and may be driven with any value.

What a sub-core must do
-----------------------

* Never make ``scN_rsp_ready`` wait for ``scN_req_ready``. The unit can hold ``scN_req_ready`` low
  until responses drain, so a sub-core that waits the other way can deadlock the unit.
* Keep valid high and the data stable until the transfer, on both ports.
* Send all 8 flits of a CALL. Idle cycles between flits are allowed.
* Put each sub-core's waves in slots of its own bank group (slot[1:0] selects the bank group) for
  the full rate of 4 operations every 8 cycles.
* Count on the first descriptor of a RETURN within 24 cycles without contention, and count on no
  order between descriptors of different bank groups.

A long stall of ``scN_rsp_ready`` first fills the port's queue of 16 descriptors, then the receive
FIFOs, and then stops the bank groups that are sending to that side. Other ports whose work is in
those bank groups wait too. Once ``scN_rsp_ready`` returns, the queue drains in about 32 cycles and
full rate follows.

Scan
----

Connect ``scan_in[5:0]`` and ``scan_out[5:0]`` to the chip's scan controller. Chains 0 to 3 run
through bank groups 0 to 3, chain 4 through the top's ``core_clk`` registers and chain 5 through its
``hclk`` registers. Shift at up to 100 MHz on both clocks with ``scan_en`` high. Hold ``test_mode``
high for the whole test, and hold ``scan_en`` and ``test_mode`` low in functional operation. The
kit's scan flop has only an inverted output, so every chain inverts the data at each flop.

Power
-----

``VDD`` and ``VSS`` are an M8 and M9 mesh over the whole die, with pins on M9. Connect the chip's
grid to these pins. The unit's static IR drop budget is 3% below these pins (1% in the partitions
and 2% at the top), so the chip's own drop down to M9 comes on top of it. The drop is computed from
the macro power assumed in "Specification of tipperary-cst", section Memories, and the cell activity
of the testbench's workload run, and is an estimate.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff/``, one folder for each level
(``cst_top`` and ``cst_bank_group``). Each view is built from the routed database of its level.

=========  ===================================================================================
View       Contents
=========  ===================================================================================
GDS        ``cst_top`` merged with the partitions and macros, and the partition alone.
LEF        Abstract of ``cst_top`` with its pins, obstructions on M1 to M7, and the M9 supply
           pins. Also the partition's abstract as used inside the top.
Liberty    One view for each corner (SS, TT, FF), each written in a session of its own. Paths
           into and out of the macros rest on typical-only views and are estimates.
Netlist    The final Verilog netlist of each level, scan chains included.
SPEF       Parasitics of each level at each corner, for flat timing of the partitions inside
           the top.
SDC        The constraints of the ``func`` and ``shift`` modes at each level.
=========  ===================================================================================

The flat timing reports across both levels and the document "Partition port budgets" go with the
views.
