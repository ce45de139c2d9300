Integration of tipperary-cst
============================

``cst_top`` is delivered as a hard macro for the shader core. It holds the four bank group
partitions ``cst_bank_group`` and the two queue macros, routes on M1 to M7 and takes power on M9.
The ports, operations and registers are specified in "Interface of tipperary-cst", and the pin
sides and bus routes in "Floorplan of tipperary-cst". The README's table of targets gives the
measured figures and the sign-off state of each level.

You place ``cst_top`` from its hand-off views, which ``make handoff`` builds from the routed
databases. The same views of ``cst_bank_group`` are delivered too, for flat timing of the
partitions inside the top and for a rebuild of the top.

Releases and rebuilds
---------------------

Release 1.3 is the top's next base. It takes the RECONV_CTRL register of release 1.2.1 into the
RTL and lays the top again with the bus plan of "Specification of tipperary-cst", section Buses
of the band. Release 1.3.1 lays the top once more, with more spare groups and a stronger clock
trunk (sections Spare cells and Coupling there). Release 1.4 lays the partition again, so that its
own paths meet the project's coupling estimate, and the top on the new partition. Release 1.5
lays the top again on 1.4's partition, so that the top's own paths meet the estimate too. Every
view of the partition but its GDS, which carries a time stamp, equals 1.4's byte for byte, and the
top's views are new. The pins, outline
and power grid of every release from 1.1 on are the same, and the partition's LEF of 1.4 equals
1.3.1's byte for byte. Its netlist, Liberty and SPEF change in 1.4, with the top's views. The
repository holds no database, netlist or GDS. You rebuild each from a checkout:

=====================================  ===========================================================
To get                                 Run
=====================================  ===========================================================
The partition and the top              ``make gds-cst_bank_group gds-cst_top``, into
                                       ``build/cst_bank_group`` and ``build/cst_top``
The hand-off views                     ``make handoff``, into ``build/handoff/cst_bank_group``
                                       and ``build/handoff/cst_top``
Both levels signed off                 ``make signoff``, which builds all of the above and runs the
                                       sign-off command on ``cst_bank_group`` and ``cst_top``, then
                                       the own checks and the view checks
Release 1.2 or 1.2.1                   The README's table of releases: a clone of 7b9183e with a
                                       lock of that commit's own files
=====================================  ===========================================================

Clocks and resets
-----------------

Drive ``core_clk`` at up to 900 MHz and ``hclk`` at up to 450 MHz. The unit assumes no phase or
frequency relation between them, so they may come from unrelated sources. Every port except
AHB-Lite is timed to ``core_clk``, and AHB-Lite to ``hclk``. ``hclk`` may stop, and either clock may
change its frequency within its limit, while no register transfer is in flight.

The port budgets below count from the mean clock arrival at the unit's registers. Your clock tree
must therefore bring the sub-cores' port registers and the register fabric's to the arrival that
the macro's registers see. The timing views give the insertion delay from each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the constraints name the register
whose arrival is the mean. The figures below were read from the views of release 1.5.2's release
run (layout run 123), at zero input transition for the rising edge. The mean register arrival is
the mean of the rising arrivals at the top's register clock pins (8,882 on ``core_clk``, 74 on
``hclk``) on that layout's extracted wires at SS. Take the figures of the release you integrate
from its views.

=================================  ==========  ==========  ==========  =======================
Clock pin                          SS (ps)     TT (ps)     FF (ps)     Mean register arrival
                                                                       at SS (ps)
=================================  ==========  ==========  ==========  =======================
``cst_top`` ``core_clk``           268 to 380  207 to 301  173 to 257  339.7
``cst_top`` ``hclk``               74 to 79    57 to 61    47 to 51    117.2
``cst_bank_group`` ``core_clk``    175 to 235  129 to 173  101 to 138  218.5
=================================  ==========  ==========  ==========  =======================

The top's tree of release 1.5.2 has release 1.5.1's structure, whose views gave 267 to 376 ps on
the top's ``core_clk`` at SS and 172 to 253 ps at FF (mean 337.4 ps). The later repair of 1.5.2
sizes some of its registers differently. The top's tree of release 1.5.1, on the layout with the
output stages fenced, is shorter than 1.5's:
release 1.5's views gave 304 to 405 ps on the top's ``core_clk`` at SS and 204 to 268 ps at FF,
with its constraints' mean at 371.6 ps. Release 1.5 clocks the request entry's gates one stage
early, which widened the top's spread at its short end: release 1.4's views gave 311 to 400 ps on
the top's ``core_clk`` at SS (mean 373.1 ps) and 202 to 253 ps at FF. The partition's views are
1.4's. Release 1.3.1's views gave 291 to 361 ps on the top's ``core_clk`` at SS (mean 335.4 ps), 56 to 60
ps on ``hclk`` and 159 to 219 ps on the partition's ``core_clk`` (mean 211.5 ps). The partition's
tree of 1.4 is 16 ps longer, and the top's tree balances its own registers against it. Release
1.3's views gave 300 to 370 ps on the top's ``core_clk`` at SS (mean 358.5 ps), before its trunk
took BUFx16f, and 61 to 65 ps on ``hclk``. Release 1.1's gave 328 to 397 ps and 57 to 61 ps,
and 179 to 232 ps on the partition's ``core_clk``, whose tree holds the spare flops from release
1.2 on.

``core_rst_n`` and ``hresetn`` are active low and may assert at any time, because each is
synchronized inside the unit. ``core_rst_n`` may also release at any time. Release ``hresetn`` just
after a rising edge of ``hclk``, as AHB-Lite requires, because an address phase in the first edges
after a release near an edge ends with OKAY and has no effect. Hold each one low for at least the length given in "Interface of
tipperary-cst", section Clocks and resets, with the clocks named there running. Either reset may be
used alone, and each is taken from its synchronizer in every mode, test included. Treat both as
asynchronous inputs in your constraints. Inside the macro their wires to the synchronizers are
bounded at 1,111 ps without a hold check.

While the core is in reset, every ``scN_req_ready`` and ``scN_rsp_valid`` is low. After
``core_rst_n`` rises, ``scN_req_ready`` comes up a few ``core_clk`` cycles later, and a sub-core may
offer its first flit at any time. Register accesses go on ending with ERROR for a short window after
the core reset ends, because the register slave sees the core leave reset only through a second
synchronizer in ``hclk``. Software that writes the depth limits after a core reset should retry an
access that ends with ERROR. A fabric reset alone leaves the depth limits and the ECC counts as
they were.

Port timing budgets
-------------------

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
  and the sub-core's registers must meet hold on the unit's clock to output alone.

The AHB-Lite fabric has 1,220 ps of the 2,222 ps cycle on each side in the same way. The
partitions' own budgets are internal to the unit and are derived in "Partition port budgets".

Pins and placement
------------------

=====================================================  =========  ======
Pins                                                   Edge       Layers
=====================================================  =========  ======
``sc0_*``, ``sc1_*``                                   west       M4, M6
``sc2_*``, ``sc3_*``                                   east       M4, M6
``ahb_*``, ``scan_*``, ``test_mode``                   south      M5, M7
``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``    south      M5, M7
``VDD``, ``VSS``                                       whole die  M9
=====================================================  =========  ======

Place the macro with sub-cores 0 and 1 to its west and 2 and 3 to its east, because the buses run
straight from those pins to the port strips. The south pins take only the middle 7.7 um of the
south edge (x = 154.668 to 162.348 um from the die's lower left corner), where the middle channel
between the partitions meets it. Each sub-core has 395 pins. Bits 63:54 of every lane
in ``scN_req_data`` are reserved, connect to nothing inside the macro, and may be driven with any
value. The abstract blocks every layer from M1 to M9 over the whole outline, so nothing of yours
may route across the macro, and you reach it only at its pins.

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
those bank groups wait too. Once ``scN_rsp_ready`` returns, a full queue drains in about 64 cycles,
and then full rate follows.

Scan
----

Connect ``scan_in[5:0]`` and ``scan_out[5:0]`` to the chip's scan controller. Chain g (0 to 3) runs
through the four chains of bank group g in series, chain 4 through the top's ``core_clk`` registers
and chain 5 through its ``hclk`` registers. Their lengths are given in "Specification of
tipperary-cst", section Clocks, resets and test. Shift at up to 100 MHz on both clocks with
``scan_en`` high, and hold ``scan_en`` low in functional operation. The reset synchronizers are in
the chains, so the resets are controlled through them during test. ``test_mode`` is read by no
logic, and you may drive it from your test controller or tie it low. The kit's scan flop has only
an inverted output, so every chain inverts the data at each flop.

Power
-----

``VDD`` and ``VSS`` are vertical M9 straps 1.6 um wide, 21.6 um apart for each net, over the whole
height of the die. Connect the chip's grid to them. The unit's static IR drop budget is 3% below
these pins (1% in the partitions and 2% at the top), so the chip's own drop down to M9 comes on top
of it. The drop is computed from the macro power assumed in "Specification of tipperary-cst",
section Memories, and the workload's cell activity, and is an estimate.

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/cst_top`` and
``build/handoff/cst_bank_group``, with a ``SHA256SUMS`` file in each. A view is rebuilt when the
content of the routed database, the scripts or the constraints it comes from changes.

=======  ========================  ====================================================  ===============================
View     Files                     Made by                                               Checked by
=======  ========================  ====================================================  ===============================
GDS      ``LEVEL.gds``             the final DEF with the cells' layouts, and at the     KLayout, against the LEF
                                   top each partition copy filled from the partition's
                                   GDS
LEF      ``LEVEL.lef``             the router's abstract of the final database           KLayout, against the GDS and
                                                                                         the final DEF
Liberty  ``LEVEL_ss.lib``,         the router's timing model on the extracted wires,     OpenSTA, against the netlist on
         ``_tt.lib``, ``_ff.lib``  one corner a session, each gate input timed alone     its parasitics
Netlist  ``LEVEL.v``               the final netlist, scan chains included, without      equivalence with the RTL
                                   fillers and taps
SPEF     ``LEVEL_ss.spef``,        the final stage's extraction                          OpenSTA, read back onto the
         ``_tt.spef``,                                                                   netlist
         ``_ff.spef``
SDC      ``LEVEL_func.sdc``,       the mode's constraints as the router reads them on    OpenSTA, against the project's
         ``LEVEL_shift.sdc``       the routed tree                                       constraints of that mode
=======  ========================  ====================================================  ===============================

Each timing model is written in a session with only its corner loaded, because with several
corners loaded the fast view takes the slow delays. The constraints are read without their input
drivers there, since the model would count a driver into every arc. The router's timer would
count gate inputs that one net drives as switching together, which no arc of the kit's Liberty
describes and OpenSTA does not do, so the views are written with each input timed alone. The LEF is written at SS and
blocks every layer that the level uses over its whole outline, leaving only the pins open.

In the SDC views the port budgets count from a register that no clock gate drives, the one whose
clock arrival lies nearest the mean that the constraints take. OpenSTA passes no clock edge through
a gate whose test enable is held at 1, so in the shift mode a budget counted from a gated register
would time nothing there. In the run below the register taken instead lay within 0.01 ps of the
arrival of the one that the constraints chose, at both levels. The written constraints keep no
comments, and the reasons for their exceptions are given in ``constraints/``.

Checks
~~~~~~

``make handoff-check`` checks every view with a tool other than the one that wrote it, and lists
each check's result. A check that cannot read its input or finds no result fails. The logs and
reports are kept in ``build/checks/views/LEVEL``.

* The LEF check reads the LEF, the final DEF and the GDS in KLayout. It compares the outlines and
  every pin's shapes by name, finds each GDS pin label on a shape of its own pin in the LEF, and
  fails where the LEF leaves open a metal layer that the GDS uses.
* The Liberty check times the netlist on its parasitics in one OpenSTA session and the model alone
  in a wrapper with the netlist's ports in another, at the same corner and with the constraints the
  model was written from. Port delays count from the clock edge at the clock pin in both, because
  the model has no registers to take a mean arrival from. Every port's worst setup and hold slack
  must agree within 5 ps. The models' clock to output arcs hold no derate of their own, so read
  the models with the constraints' 5% OCV derate, as the checks do.
* The netlist check proves the final netlist equal to the RTL with ``scan_en`` held at 0 and
  ``scan_out`` taken off both designs. At the top, the partitions and the queue macros are compared
  at their pins, and glitches and crossings are not checked.
* The SPEF check reads each corner's file onto the netlist. Every driver of a net with a load must
  be annotated, and the reader must not complain.
* The SDC check times the netlist at SS with the view and, in another session, with the project's
  constraints of the mode. The clocks and the case analysis must be the same, and every port's
  slack and the level's worst slack must agree within 5 ps. Both sessions time with the scan
  controls free, because of the clock gate behaviour above.

``make handoff-check-negative`` runs each check once on a bad copy of a partition view, made by a
script in ``tests/cases``, and passes only where the check fails on the expected line.

The following results come from the release run of 1.5, ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of commit 9047d6e, which built the views of both levels and checked them
(``make handoff-check``), with the results of release 1.4 for comparison. The partition's views are
1.4's. The negative cases come from a run of ``handoff-check-negative`` at commit 460619a.

==================  ===============================  ===============================  ===============================
Check               ``cst_bank_group``, 1.4 and 1.5  ``cst_top``, 1.4                 ``cst_top``, 1.5
==================  ===============================  ===============================  ===============================
LEF                 pass, 396 pins,                  pass, 1,686 pins,                pass, 1,686 pins,
                    142.128 x 102.060 um             317.088 x 263.520 um             317.088 x 263.520 um
Liberty, SS         pass, largest difference 0.4 ps  pass, largest difference 1.1 ps  pass, largest difference 1.2 ps
Liberty, TT         pass, largest difference 0.3 ps  pass, largest difference 0.8 ps  pass, largest difference 0.5 ps
Liberty, FF         pass, largest difference 0.3 ps  pass, largest difference 0.7 ps  pass, largest difference 0.7 ps
Netlist             pass, equivalent                 pass, equivalent                 pass, equivalent
SPEF, each corner   pass                             pass                             pass
SDC, func           pass, largest difference 0.1 ps  pass, largest difference 2.3 ps  pass, largest difference 2.3 ps
SDC, shift          pass, largest difference 0.1 ps  pass, largest difference 2.3 ps  pass, largest difference 2.3 ps
==================  ===============================  ===============================  ===============================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bad copy
     - Line on which the check failed
   * - LEF 0.432 um wider, with ``core_clk`` moved 0.144 um
     - ``FAIL lef cst_bank_group: outline (0.000, 0.000) to (140.994, 102.600) um in the LEF,
       (0.000, 0.000) to (140.562, 102.600) um in the DEF``, and the pin against the DEF and the GDS
   * - SS Liberty with every setup constraint 20 ps longer
     - ``FAIL liberty cst_bank_group SS: 277 port figures differ by more than 5.0 ps or are
       missing``
   * - Netlist with one inverter before a register turned into a buffer
     - ``FAIL netlist cst_bank_group: exit 1 of the equivalence check``
   * - SS SPEF without one loaded net
     - ``FAIL spef cst_bank_group SS: 1 drivers of loaded nets have no parasitics``
   * - func SDC with the input delay of ``ecc_inject[0]`` 100 ps longer
     - ``FAIL sdc cst_bank_group func: setup of ecc_inject[0] is 381.8 ps in the view and 480.8 ps
       in the constraints``

In release 1.0 the top's models were up to 10.8 ps tighter than OpenSTA at SS, because the
router's timer took an ``AO32x1`` whose ``A2`` and ``A3`` share one net as switching both inputs at
once (run record ``top_liberty_view.rst``). Written with each input timed alone, the models agree
within 0.9 ps at every corner.

Sizes and checksums
~~~~~~~~~~~~~~~~~~~

``make handoff-table`` prints this table for the current views. It was printed from the build
folder of the release run of 1.5.2 after the run. The partition's LEF equals that of releases 1.1 to
1.5.1, and its netlist, Liberty, SPEF and SDC those of 1.4 to 1.5.1. Its GDS has the same size and
a checksum other than 1.5.1's; it was not compared with 1.5.1's record by record.

.. Generated by flow/common/views_table.py (make handoff-table) from build/handoff,
   commit 862727a5efce, working tree clean. Do not edit by hand.

===========================================  ===========  ====================================================================
File                                         Bytes        SHA-256
===========================================  ===========  ====================================================================
``cst_bank_group/cst_bank_group.gds``         53,005,236  ``9bf2adc30fcd67658df54f2d5a1f80bfdc1aee7bddb328c4446b7f5b3bc5e7c2``
``cst_bank_group/cst_bank_group.lef``             61,553  ``df9bc04711808d20c5150382798c1c28bac1c494cce65cf469254a9630ba39f3``
``cst_bank_group/cst_bank_group.v``            3,845,490  ``e14521a0a42841392c9c602d93429450b518691bcab63463883e46ebccbe150c``
``cst_bank_group/cst_bank_group_ff.lib``       1,069,375  ``897edec92b4dea259166640fac39e81a1f0a2f12dfcc5bade5ec09b0e451a6af``
``cst_bank_group/cst_bank_group_ff.spef``     33,225,091  ``483728240f9d40974f6794af9e79d690dcf25fd00710ed66bf2d0f7767b35c9b``
``cst_bank_group/cst_bank_group_func.sdc``       167,537  ``06fcb611d3bb987560c3bfa0c063bf039ed9aeaf0164e787a25d9eb9eb4f1878``
``cst_bank_group/cst_bank_group_shift.sdc``      167,538  ``f624a84914f786436aa535007358521ac3a9f766d6d9bf79ad8033f5d84a8a96``
``cst_bank_group/cst_bank_group_ss.lib``       1,102,444  ``8dcb23906d4cdcb3bc3bfef5688449973238cbe6fa9569ca98cff0033fb7d430``
``cst_bank_group/cst_bank_group_ss.spef``     33,225,091  ``483728240f9d40974f6794af9e79d690dcf25fd00710ed66bf2d0f7767b35c9b``
``cst_bank_group/cst_bank_group_tt.lib``       1,080,794  ``d31393f08fddc6d65e6b98bad33603351b0f0f9533f04ee6d725939614160eb2``
``cst_bank_group/cst_bank_group_tt.spef``     33,225,091  ``483728240f9d40974f6794af9e79d690dcf25fd00710ed66bf2d0f7767b35c9b``
``cst_top/cst_top.gds``                      153,860,210  ``72d5e7bd012aec7e05ba8dc32079e385ad6314f8f2956a956ad4454ee396f052``
``cst_top/cst_top.lef``                          275,632  ``7c0ffa05b77eea5bddac31437ddc5f837dac28cf6e7dd0543491df42ee3b6f0d``
``cst_top/cst_top.v``                          4,182,501  ``bd735d823154ffd05a8749d98318ce7e3acf95c6705f9c8c96ab56e9e05c4fb1``
``cst_top/cst_top_ff.lib``                     4,146,249  ``15191e1653e548edf7da721b3b64570e21edfd5d0b200e7928194ae6d5f2ed53``
``cst_top/cst_top_ff.spef``                   97,719,475  ``e12539041d633124caa831d7ba898e327aa862af4794b76f5782270ebe8f6fbc``
``cst_top/cst_top_func.sdc``                     714,471  ``4dd2a5727a7c02ba6d2ffa27dfc8ac6dfc2de9cc79d2d48e78b2a71a7bcfe094``
``cst_top/cst_top_shift.sdc``                    714,473  ``3389262aae857f74fe79cfdfcecc30f779ad7ea0466499f2eb73fd37a30ad58c``
``cst_top/cst_top_ss.lib``                     4,152,851  ``97677aac1cd9b0229a0231f20bbd70091fe22882e2ba392a50fdc8e3b21c9a13``
``cst_top/cst_top_ss.spef``                   97,719,475  ``e12539041d633124caa831d7ba898e327aa862af4794b76f5782270ebe8f6fbc``
``cst_top/cst_top_tt.lib``                     4,147,902  ``91f3501f1545aa2a8fd286d9075fb48ba8f5f598a14b69b7b69c8196de849abc``
``cst_top/cst_top_tt.spef``                   97,719,475  ``e12539041d633124caa831d7ba898e327aa862af4794b76f5782270ebe8f6fbc``
===========================================  ===========  ====================================================================

Limits of the views
~~~~~~~~~~~~~~~~~~~

* The SRAM macros have typical-only Liberty views, derated by 10% in the constraints at every
  corner. Arcs into and out of the macros, and every figure that rests on them, are estimates.
* The kit has no layout of the macros, so they are empty cells in the GDS, and DRC and LVS take
  them as black boxes at their LEF pins.
* The kit's extraction rules hold one RC corner. The SS, TT and FF parasitics are therefore the same
  extraction, and their checksums are equal.
* The top's timing model leaves out the constraints' exceptions with ``-to``, the bounds on the crossings between ``core_clk`` and
  ``hclk``, so a port that is timed to both clocks (``scan_en``, ``test_mode``) may read tighter
  through the model than it is.
* The model cannot hold the bound on ``core_rst_n`` and ``hresetn``, a ``set_max_delay
  -ignore_clock_latency`` to their synchronizers, because its arcs count from the clock pin. Their
  arcs are not compared in the check. Treat both resets as asynchronous inputs.
* The views describe the layouts of the run above. After a new layout, run ``make handoff`` and
  ``make handoff-check`` again and refresh the table.

Partition copies
----------------

For flat timing across both levels, or a rebuild of the top, the partition's views serve all four
copies. ``u_bank_group0`` (north-west) and ``u_bank_group1`` (north-east) are placed R0, and
``u_bank_group2`` (south-west) and ``u_bank_group3`` (south-east) MX, so that every pin field faces
the band. A copy's origin must lie a whole multiple of 0.432 um from the top's core corner in x
(sites and M5 tracks) and of 0.54 um in y (row pairs), so that its pins stay on the top's tracks in
both orientations. The origins of the current layout are given in "Floorplan of tipperary-cst",
section Copies of the partition.

Read the partition's netlist once and its parasitics for each copy under the copy's instance name
(``read_spef -path u_bank_group0``). The partition's supply pins are horizontal M6 straps, 0.288 um
wide and 5.4 um apart, which the top's M7 straps cross. Its ``rst_n`` is the core reset that the
top has already synchronized, registered once more inside. Its four chains run from
``scan_in[3:0]`` to ``scan_out[3:0]`` on ``core_clk``, and the top strings them in series. The
budgets of the partition's ports are derived in "Partition port budgets".
