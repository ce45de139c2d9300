Integration of tipperary-cst
============================

``cst_top`` is delivered as a hard macro for the shader core, with the four bank group partitions
and the two queue macros inside it. Its outline is given in "Floorplan of tipperary-cst", section
Top level. It routes on M1 to M7 and takes power on M9. The ports, the operations and the registers
are specified in "Interface of tipperary-cst". The README's table of targets gives the measured
figures and says whether the unit is signed off. The top level is not signed off yet, so treat its
outline and timing as provisional.

Clocks and resets
-----------------

Drive ``core_clk`` at up to 900 MHz and ``hclk`` at up to 450 MHz. The unit assumes no phase or
frequency relation between them, so they may come from unrelated sources. Every port except AHB-Lite
is timed to ``core_clk``, and AHB-Lite to ``hclk``.

``core_rst_n`` and ``hresetn`` are active low and may assert and release at any time, because each
is synchronized inside the unit. Hold each one low for at least the length given in "Interface of
tipperary-cst", section Clocks and resets, with the clocks named there running. Either reset may be
used alone, and each is taken from its synchronizer in every mode, test included.

While the core is in reset, every ``scN_req_ready`` and ``scN_rsp_valid`` is low. After
``core_rst_n`` rises, ``scN_req_ready`` comes up a few ``core_clk`` cycles later, and a sub-core may
offer its first flit at any time, since it is taken once ready is high. Register accesses go on
ending with ERROR for a short window after the core reset ends, because the register slave sees the
core leave reset only through a second synchronizer in ``hclk``. Software that writes the depth
limits after a core reset should therefore retry an access that ends with ERROR. The interface gives
the cycle counts of both. A fabric reset alone leaves the depth limits and the ECC counts as they
were, and the slave takes a transfer from the first ``hclk`` cycle after ``hresetn`` rises.

Port timing budgets
-------------------

The unit is built to the budgets below. They count from the mean arrival of the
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
those bank groups wait too. Once ``scN_rsp_ready`` returns, the port reads back one queued
descriptor every 4 cycles, so a full queue drains in about 64 cycles, and then full rate follows.

Scan
----

Connect ``scan_in[5:0]`` and ``scan_out[5:0]`` to the chip's scan controller. Chain g (0 to 3) runs
through the four chains of bank group g in series, each of 1,998 or 1,999 registers in the
partition's layout. Chain 4 runs through the top's ``core_clk`` registers and chain 5 through its
``hclk`` registers. The lengths of the top chains as the layout built them are given in "Floorplan
of tipperary-cst", section Scan chains. Shift at up to 100 MHz on both clocks with ``scan_en``
high, and hold ``scan_en`` low in functional operation. The reset synchronizers are in the chains,
so the resets are controlled through them during test. ``test_mode`` is read by no logic, and you
may drive it as your test controller drives its test mode signal or tie it low. The kit's scan flop
has only an inverted output, so every chain inverts the data at each flop.

Power
-----

``VDD`` and ``VSS`` are an M8 and M9 mesh over the whole die, with pins on M9. Connect the chip's
grid to these pins. The unit's static IR drop budget is 3% below these pins (1% in the partitions
and 2% at the top), so the chip's own drop down to M9 comes on top of it. The drop is computed from
the macro power assumed in "Specification of tipperary-cst", section Memories, and the cell activity
of the testbench's workload run, and is an estimate.

Hand-off views
--------------

``make handoff-cst_bank_group`` and ``make handoff-cst_top`` build the views of each level from its
routed database, in ``build/cst_bank_group`` and ``build/cst_top``.

=========  ===================================================================================
View       Contents
=========  ===================================================================================
GDS        ``cst_top`` merged with the partitions' layouts (``6_final.gds``), and the partition
           alone. The macros are empty cells, because the kit has no layout of them.
LEF        The partition's abstract as the top uses it. No abstract of ``cst_top`` is built yet.
Liberty    The partition at SS, TT and FF, each written in a session of its own. Paths into and
           out of the macros rest on typical-only views and are estimates. No timing view of
           ``cst_top`` is built yet.
Netlist    The final Verilog netlist of each level, scan chains included.
SPEF       The extracted parasitics of each level, for flat timing of the partitions inside the
           top.
SDC        The constraints of each level as the flow read them after the clock tree.
=========  ===================================================================================

The flat timing reports across both levels and the document "Partition port budgets" go with the
views.
