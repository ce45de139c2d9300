Specification of tipperary-cst
==============================

tipperary-cst keeps the ray-tracing call stacks of one GPU shader core and merges lanes that
return to the same continuation. Four SIMD sub-cores share it. Each sends CALL and RETURN
operations for 32-lane waves and gets back 96-bit sub-wave descriptors, one for every group of
lanes that returns to the same place. The unit is built in ASAP7 as a top level, ``cst_top``,
around four copies of one hardened partition, the bank group ``cst_bank_group``. It holds 22 SRAM
macros and about 104,000 cells, and runs on a 900 MHz core clock with an AHB-Lite register port on
a 450 MHz fabric clock.

What you can observe at the ports and registers, including the outcome of every operation and
every refusal, is given in "Interface of tipperary-cst" and is not repeated here.

Normal use
----------

A sub-core first claims a wave slot with CLAIM. The 16 slots are spread over the bank groups by
their two low bits, so slot s is held by bank group s mod 4. Once it owns the slot, the sub-core
pushes one frame for each active lane with CALL (return PC, shader record index and recursion
depth) and pops them with RETURN. A RETURN splits the popped lanes into groups that share a return
PC and depth, and answers with one descriptor for each group. Lanes that cannot push or pop are
reported in one ERROR descriptor after the operation.

With hold set, a RETURN parks its groups in the slot's reconvergence table, and lanes that later
return to the same continuation are added to the parked entry. A RETURN with hold clear that hits
a parked entry resumes the parked lanes together with its own and frees the entry. Each slot has
``RECONV_ENTRIES`` entries (4 in this build). A group that finds them all in use resumes at once
with its own lanes, so the entry count changes how much is merged but not the throughput.

When the wave is done, the owner sends RELEASE. The slot is refused to every port while its earlier
work drains, and it becomes free once its RELEASED descriptor has left the bank group.

For the full rate, give each sub-core its slots in a bank group of its own. Operations from
different ports to one bank group are served one at a time, and a RETURN of more than 8 groups
holds its frame buffer one cycle longer for each extra group, which can delay the next RETURN of
its bank group.

Top level
---------

Requests enter at port strips on the west and east edges, run along a horizontal band through the
middle of the die and turn north or south into the four partitions. Responses come back the same
way.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Placed in
     - Function
   * - Port ingress (4)
     - port strips
     - Two-entry skid buffer, so that ``scN_req_ready`` comes from a register. Drops the reserved
       lane bits. Its registers are clock-gated on load.
   * - Ownership stage
     - band
     - 16 entries of owner, valid and releasing. Checks the headers of all four ports and updates
       the table in one cycle, once, as a header enters the stage. A CLAIM collision goes to the
       lowest port. The bank group's ``release_done`` clears the entry.
   * - Request crossbar (4)
     - band, at each pin field
     - Round-robin 4:1 over the ports, held on one port for the 8 flits of a CALL. Sends a header
       only with the bank group's operation credit. Forwards the port and its depth limit, drops
       the beats of a refused CALL and registers its output at the pin field.
   * - Response strip (2)
     - port strips
     - For each bank group a receive FIFO of ``RSP_CREDITS`` (4) descriptors, a round-robin arbiter
       for each port over the FIFO heads, the port output registers and one fakeregfile_64x64
       queue. Fills slot[1:0] of each descriptor with the bank group number.
   * - Register slave
     - band, at the south channel
     - AHB-Lite on ``hclk``. The registers themselves are in ``core_clk`` and are reached by a
       four-phase request and acknowledge handshake.
   * - Reset and clock
     - band
     - Reset synchronizers of both domains.

Bank group
----------

A bank group owns four wave slots and runs one operation at a time, in order. CALL and RETURN hold
its banks for 8 cycles, one quad a cycle. CLAIM, RELEASE and refused operations take 1 cycle.
Every input and output of the partition is registered at its pin field.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Operation control
     - Sequences the quads and returns the operation credit (``req_credit``) early enough that
       operations follow each other every 8 cycles.
   * - Stack pointers
     - Flops, 4 bits (0 to 8) for each of 4 local slots and 32 lanes.
   * - Banks
     - Four fakeram_256x64. Bank b holds lanes 4q+b, at address {local slot, quad, level}. A word
       is 54 frame bits and 8 SEC-DED check bits. Read data is registered, then decoded and
       corrected.
   * - Splitter
     - Two 32-frame buffers and the landing registers in front of them. Each cycle the lowest
       remaining lane leads, and the group is every remaining lane with the leader's return PC and
       depth.
   * - Reconvergence table
     - Tags (return PC, depth, valid) in flops. Lane masks and record indices in one
       fakeregfile_32x46, row {local slot, entry}.
   * - Output sequencer
     - One in-order stage for every descriptor of the bank group, the output FIFO, one response
       credit counter for each side, and ``release_done`` when a RELEASED descriptor leaves.

CALL
~~~~

The header waits in the partition's input register while the beats arrive. Beat q is written into
quad q of the four banks as it arrives, at up to one beat a cycle, with each active lane's frame at
the level given by its stack pointer. A lane whose stack is full, or whose frame is deeper than the
port's depth limit, writes nothing and keeps its pointer. The frames are encoded on the way in.

RETURN
~~~~~~

The stack pointers of the slot are read in one cycle, and quads 0 to 7 are read in the next eight
at level pointer - 1. Each quad is registered, decoded and corrected in two more cycles and lands
in a free frame buffer. Once quad 7 has landed, the splitter makes one group a cycle by comparing
the 32 frames (40 bits each) with the leader.

Each group goes through the reconvergence table in two cycles. In the first, its tag is matched
against the slot's tags in flops, the merge is decided and the hit row is read from the macro. In
the second, the merged mask is written back and the descriptor is formed. Group k+1 reads the macro
while group k writes it, and a read of the row being written takes the written value. Each group
sees the table as the previous group left it. The first group may start its tag match as soon as its
leader is decoded only when no earlier operation of the bank group is still in the table stage.

A RETURN may start reading before a frame buffer is free. Its decoded quads then wait in the
landing registers, and further reads stall until the buffer frees, so a long split or an output
stall never overwrites frames that are still to be split.

Response path
~~~~~~~~~~~~~

A bank group sends a descriptor only with a credit for its port's side, and each side's strip has a
receive FIFO of 4 descriptors for each bank group. The strip returns the credit on ``rsp_credit``
when the descriptor leaves the FIFO. The credit loop (descriptor leaves the partition's output
register, its credit is usable again) must close within 4 cycles, because 4 receive slots then carry
one descriptor a cycle to a side that is not stalled.

Each port's arbiter takes the FIFO heads addressed to it. A descriptor goes straight to the port
output register while the port's queue is empty and no queue read is in flight. While the port
output register is stalled, arriving descriptors are written into the port's queue, which frees the
FIFOs for the other port of the strip. The queue moves one 64-bit word a cycle in and one out, so a
descriptor takes two cycles. Once ``rsp_ready`` returns, the port's new descriptors stay in the
receive FIFOs, held back by the credits, until the queue and its read stages are empty, and then the
bypass resumes. A full queue of 16 descriptors drains in about 32 cycles.

Return latency
--------------

The return latency is defined in "Interface of tipperary-cst", section Latency and throughput.
Without contention it is planned at 21 cycles for every port and bank group, against a bound of 24.

=================================================================== =========  ======
Stage                                                               Level      Cycles
=================================================================== =========  ======
Port ingress register                                               top        1
Ownership check                                                     top        1
Request crossbar to the partition's pin field                       top        1
Partition input register                                            partition  1
Stack-pointer read and quad 0 address                               partition  1
Reads of quads 0 to 7                                               partition  8
Read data register, ECC decode                                      partition  2
Last compare for the first group                                    partition  1
Tag match, mask merge through the macro, partition output register  partition  2
Receive FIFO and arbiter, queue bypass, port output register        top        3
Total                                                                          21
=================================================================== =========  ======

The first group is known only when all 32 frames are in, so all eight reads are in the path. The
partition's share, from loading the header into its input register to showing the descriptor on
``rsp_valid``, is at most 15 cycles, and the top adds 3 before and 3 after. The queue and the
FIFOs are bypassed when empty. The 3 cycles in reserve are kept for a pipeline register on the long
buses between the strips and the far pin fields, should flat timing ask for one.

Throughput
----------

With each port on its own bank group, rsp_ready high and no RETURN of more than 8 groups, the unit
sustains 4 full-wave operations every 8 cycles, that is 500 per 1,000 cycles. Each step holds that
rate:

* A CALL is 8 flits, one a cycle, and each beat is written as it arrives. The operation credit
  comes back in time for the next header to follow 8 cycles after the last.
* A RETURN reads its 8 quads in 8 cycles, while the splitter forms up to 8 groups of the previous
  RETURN.
* A frame buffer is busy for about 19 cycles, from the stack-pointer read to the last group. With
  two buffers, a RETURN that waited for a free buffer before reading would make two RETURNs take 19
  cycles (421 operations per 1,000 cycles). The landing registers let a RETURN start reading 8
  cycles after the previous one, and only the landing of its first quads waits for the buffer.
* Every descriptor uses one cycle of the output sequencer, the receive FIFO and the port, so 8
  groups leave in 8 cycles.

Operations of different bank groups share nothing but the ownership stage, which takes all four
ports in one cycle, and the strips, where each port takes one descriptor a cycle. The testbench
measures the rate in its workload run.

Memories
--------

=================  =====  ======================  ===================  ===================  ======
Macro              Count  Placed in               Wrapper              Kind, size (um)      Power
=================  =====  ======================  ===================  ===================  ======
fakeram_256x64     16     four in each partition  ``cst_sram_256x64``  1 port, 16.72 x 42   4 mW
fakeregfile_32x46  4      one in each partition   ``cst_rf_32x46``     1R1W, 6.08 x 16.8    1 mW
fakeregfile_64x64  2      one in each port strip  ``cst_rf_64x64``     1R1W, 8.36 x 28      2 mW
=================  =====  ======================  ===================  ===================  ======

The power column is the figure assumed for static IR drop. The register files have a write mask.
A queue word holds 48 bits of a descriptor and their SEC-DED check bits, so a descriptor takes two
words. The 64 rows hold 16 descriptors for each of the strip's two ports.

The kit's simulation model of fakeram_256x64 ORs each write into the stored word, and the models of
the register files have the wrong ports. The project therefore keeps its own model of each macro,
with the module and pin names of the kit's LEF. A write replaces the bits under its mask, and read
data after a cycle without a read is unknown, so a missing read enable shows up in simulation.

The macros' Liberty views are typical only (clock-to-output 218 ps, setup and hold 50 ps). Sign-off
derates them by 10%, and every slack on a path into or out of a macro is an estimate. All signal
pins lie on M4 along one vertical edge, so a macro is placed R0 or MY, and each input needs room for
about five hold buffers.

Clocks, resets and test
-----------------------

``core_clk`` clocks everything except the AHB-Lite slave, which runs on ``hclk``. The two are
asynchronous. Only the core reset and the register handshake cross between them, through
``cst_reset_sync`` and ``cst_sync``, and the crossing paths are bounded at 1.111 ns without a hold
check.

Each reset passes through its own ``cst_reset_sync`` and reaches the registers as a synchronous
reset, because the kit's scan flops have no asynchronous reset. ``core_rst_n`` is also synchronized
into ``hclk``. In ``test_mode`` the synchronizers are bypassed and the reset comes straight from the
pin.

A core reset alone clears all core state and sets the depth limits to their reset value. While it is
seen in ``hclk``, register accesses end with ERROR and a handshake in flight is abandoned. After the
reset the core side acts on a request only once it has seen the request low.

A fabric reset alone clears the AHB-Lite slave and nothing else. The depth limits and ECC counts
are held in the core domain, so they keep their values. The fabric side's address, data and
direction registers of the handshake have no reset and are held from the request until the
acknowledge has returned low, and after ``hresetn`` the fabric side starts no request until it sees
the acknowledge low. A write in flight therefore reaches the core whole or not at all.

The minimum reset lengths are given in "Interface of tipperary-cst", section Clocks and resets (16
``core_clk`` and 8 ``hclk`` cycles for the core reset, 8 ``hclk`` cycles for the fabric reset). They
are long enough for the following reasons:

* The core domain is clear 4 cycles after the pin falls: two synchronizer stages, the partition's
  own reset register and the clearing edge. Clock gates open while reset is asserted, so gated
  registers are cleared on that same edge.
* In ``hclk`` the core reset needs two synchronizer stages and one edge to abandon the handshake,
  and a transfer in its data phase then needs the two cycles of the ERROR response.
* The fabric reset needs two synchronizer stages and the clearing edge. It need not wait for the
  handshake, because the fabric side starts nothing new until the acknowledge is low.

The rest of each length is margin, which also covers a pin edge that arrives just after a clock
edge.

Clock gates are kit ICG cells behind ``cst_clock_gate``. Their test enable is ``scan_en``, and each
gate opens while its reset input is asserted (enable OR reset). The top gates its ingress registers
and its queues.

The unit has full scan. Plain flops are swapped for SDFH scan flops after the floorplan and stitched
by location after the first global placement. No chain ends on the first stage of a synchronizer.
The kit's scan flop has only an inverted output, so a chain inverts the data at each flop. Each
partition has four chains, which run in series at the top, so top chains 0 to 3 each run through one
bank group. Chain 4 holds the top's ``core_clk`` registers and chain 5 its ``hclk`` registers. In
the ``shift`` mode both clocks run at 100 MHz, and ``scan_en`` and ``test_mode`` are held by case
analysis.

Floorplan
---------

The sizes below are planned from estimates. The first synthesis and placement replace them.

Partition
~~~~~~~~~

The outline is sized on the cell area after the scan swap, with 5% added for taps, the clock tree,
hold buffers and repair, and with the macros, at 56% utilization of the core area.

============================================================================  ==========
Item                                                                          Area (um2)
============================================================================  ==========
Standard cells after the scan swap, about 23,000 with 6,500 flops (estimate)  4,500
Taps, clock tree, hold buffers and repair (5%)                                225
Four fakeram_256x64                                                           2,809
One fakeregfile_32x46                                                         102
Total                                                                         7,636
Core area at 56%                                                              13,636
============================================================================  ==========

An outline of 138 x 99 um holds for area (13,662 um2, 55.9%) and aspect (1.39:1). A height of 99 um
is not a whole number of row pairs, however (183.3 pairs of 0.54 um). The outline is therefore
138.02 x 99.36 um, 2,556 sites wide and 184 row pairs high, which gives 13,714 um2 and 55.7%. Row
pairs keep the rows' orientation right in the mirrored copies.

Two banks are stacked on the west edge (MY) and two on the east edge (R0), flush with the core edge,
with their pins facing the centre. The 32x46 register file is flush with the north edge. The space
between the bank columns (104.6 um) holds the read registers, decoders, splitter and table.

All 394 signal pins are on the south edge, centred, on M5. At one pin every fourth M5 track
(0.192 um) they take about 76 um, which fits between the bank columns. The power pins are on M6. The
partition routes on M1 to M6.

Top
~~~

``u_bank_group0`` is placed north-west and ``u_bank_group1`` north-east in R0, and
``u_bank_group2`` south-west and ``u_bank_group3`` south-east in MX, so every pin field faces the
band. The origin of each copy lies on the top's row and track grid, so its pins are on the top's
tracks in both orientations. One partition implementation must hold in all four placements.

The band height is set by the wires that cross its centre cut: about 1,060 request wires (four
ports' headers, beats and controls, with the reserved bits dropped) and 400 response wires, 1,460 in
all. They run on M4 and M6, which give 20.8 and 15.6 tracks per um of height. At 56 um the band has
2,042 tracks, and the wires take 72% of them. At the 70% usable share assumed in the design review
(DR-10), 56 um is about 30 tracks short, and the band needs 57 um. The global route of the first top
placement decides between the two.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Plan
   * - Die height
     - 2 x 99.36 um of partitions and a 56 to 57 um band make 255 to 256 um. The die is about
       260 um high, which leaves 2 to 3 um at the north and south edges.
   * - Die width
     - 2 x 12 um of port strips, 2 x 138.02 um of partitions and the 8 um south channel make 308 um.
       The die is about 312 um wide (1.2:1), which leaves 2 um between each strip and the south
       partitions.
   * - Port strips
     - About 12 um wide at the west and east edges. They hold the port registers, the receive
       FIFOs, the arbiters and the queue macros.
   * - Channels
     - The south channel between ``u_bank_group2`` and ``u_bank_group3`` is 8 um and carries
       AHB-Lite, scan, clocks and resets from the south edge to the band. The north channel carries
       no signals and is about 2 um.
   * - Top pins
     - ``sc0_`` and ``sc1_`` on the west edge, ``sc2_`` and ``sc3_`` on the east edge, on M4 and M6.
       AHB-Lite, scan, clocks and resets on the south edge at the south channel, on M5 and M7.
   * - Routing
     - M1 to M7. M8 and M9 carry power.

Power grid
~~~~~~~~~~

In the partition, M1 and M2 rails follow the rows, and M5 and M6 straps cover the core, macros
included, with the supply pins on M6. At the top, rails and M5 and M6 straps cover the band, strips
and channels, and an M8 and M9 mesh covers the whole die with the supply pins on M9. Via stacks
join the mesh to the partitions' M6 pins. The drops of the two levels add, so the 3% static limit
is split into 1% inside the partition and 2% at the top. The macros draw 17 mW in each partition and
4 mW in the strips.

Budgets
-------

===============  ===============================================================================
Budget           Value
===============  ===============================================================================
Core clock       1,111 ps at SS, 0.63 V, 100 C, setup uncertainty 33 ps, hold 8 ps, 5% OCV.
                 Hold is also checked at FF.
Fabric clock     2,222 ps, setup uncertainty 67 ps, hold 8 ps.
Sub-core ports   Inputs 445 ps, outputs 555 ps, from the mean clock arrival at the port registers.
AHB-Lite ports   1,220 ps each way.
Crossings        Bounded at 1,111 ps with set_max_delay, no hold check.
Partition ports  Derived from the floorplan, see "Partition port budgets".
Static IR drop   1% in the partition and 2% at the top.
SLVT             At most 35% of cells at each level and overall.
Macros           10% derate on the typical-only views.
===============  ===============================================================================

Verification
------------

A SystemVerilog reference model and a self-checking top-level testbench are written from this
specification and "Interface of tipperary-cst" by someone other than the RTL's author. The testbench
drives all four sub-core ports, the AHB-Lite port and both resets, and compares every descriptor and
register read with the model. It runs on the RTL and on the netlists. Each run is chosen by its
plusarg.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Traffic and checks
   * - ``+test=workload``
     - Each port on its own bank group, back-to-back full-wave CALLs and RETURNs of at most 8
       groups. Prints ``FIGURE wave_ops_per_kcycle`` (500 required) and gives the activity for
       power.
   * - ``+test=latency``
     - One RETURN from every port to every bank group, with no other traffic. Prints the 4 x 4
       table and ``FIGURE return_latency_max`` (24 allowed).
   * - ``+test=random`` (``+seed=1``, ``+seed=2``)
     - Random operations on all ports, back-pressure on ``rsp_ready`` and gaps on ``req_valid``.
   * - ``+test=errors``
     - Full and empty stacks, depth limits, both causes in one CALL and in one RETURN, and single
       and double ECC errors injected into banks and queues, with the counts read back.
   * - ``+test=resets``
     - Each reset alone in mid-traffic and both together, at the minimum lengths, from a random
       state and in each cycle of a register handshake, with an access in the first cycle after
       each reset ends.
   * - ``+test=ownership``
     - CLAIM from every other port in every cycle after a RELEASE that follows a 32-group RETURN.
   * - ``+test=split``
     - Back-to-back RETURNs to one bank group with 2, 8, 9 and 32 groups, hold RETURNs with 8
       hitting groups back to back, and the cycles per operation of back-to-back 8-group RETURNs
       (8 required).
   * - ``+test=reconverge``
     - A hold RETURN and then a RETURN with hold clear on one slot, with the shared continuation in
       every group position.
   * - ``+test=stalls``
     - One port, both ports of a side and all four ports stalling in every phase of multi-group
       RETURNs, four bank groups returning to one port with ``rsp_ready`` toggling, and the return
       to full rate after a short stall under full load.
   * - ``+test=overwrite``
     - CALL, RETURN and CALL on one lane at one level.

Two Murphi models, run by ``make model``, check the protocol and the bank group pipeline. The
message model has two ports and two slots in one bank group, with the ownership table, both credit
loops, the receive slots, the queue and its bypass and drain rules. A message that a state does not
expect is an error. The bank group pipeline model follows the stack pointers, frame buffers, landing
registers, table and output FIFO cycle by cycle at reduced sizes. Both check ownership, data, order
and freedom from deadlock, and each must finish within five minutes.

Short scripts of the project cover a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, flat timing across both levels, and
the floorplan targets (utilization, pin sides, macro orientation, chains and routing layers).

Open points
-----------

* ``RECONV_ENTRIES`` is planned at 8 and may go down to 4 once trial synthesis reports the area.
* The band height (56 or 57 um) is set by the global route of the first top placement.
* The receive FIFOs add about 3,100 flops to the port strips (2 strips x 4 bank groups x 4
  descriptors x 96 bits), which the estimate of 12,000 top cells predates. The strip width is
  derived again from the top's first synthesis.
* The interface does not yet say what happens to an AHB-Lite transfer whose address phase falls
  between the rise of ``hresetn`` at the pin and the end of the slave's synchronized reset.
* The Murphi models have not run yet. Their findings, the choices made in writing them and what
  each leaves out are added to the Verification section once they have.
