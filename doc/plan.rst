Specification of tipperary-cst
==============================

tipperary-cst keeps the ray-tracing call stacks of one GPU shader core and merges lanes that
return to the same continuation. Four SIMD sub-cores share it. Each sends CALL and RETURN
operations for 32-lane waves and gets back 96-bit sub-wave descriptors, one for every group of
lanes that returns to the same place. The unit is built in ASAP7 as a top level, ``cst_top``,
around four copies of one hardened partition, the bank group ``cst_bank_group``. It holds 22 SRAM
macros and about 116,000 synthesized cells (see Size), and runs on a 900 MHz core clock with an
AHB-Lite register port on a 450 MHz fabric clock.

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
different ports to one bank group are served one at a time, round robin, and a RETURN of more than
8 groups holds its frame buffer one cycle longer for each extra group, which can delay the next
RETURN of its bank group.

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
       the table in one cycle, once, as a header enters the stage's register, which holds a whole
       flit for each port. A CLAIM collision goes to the lowest port. Drops the beats of a refused
       CALL. The bank group's ``release_done``, registered once, clears the entry.
   * - Request crossbar (4)
     - band, at each pin field
     - Round-robin 4:1 over the ports, held on one port for the 8 flits of a CALL. Sends a header
       only with the bank group's operation credit. Forwards the port and its depth limit and
       registers its output at the pin field.
   * - Response strip (2)
     - port strips
     - For each bank group a receive FIFO of ``RSP_CREDITS`` (4) descriptors, an arbiter stage for
       each port over the FIFO heads, the port output registers and one fakeregfile_64x64 queue.
       Fills slot[1:0] of each descriptor with the bank group number.
   * - Register slave
     - band, at the middle channel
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
     - Sequences the quads, keeps a 4-entry queue of the operations in flight in order, and returns
       the operation credit (``req_credit``).
   * - Stack pointers
     - Flops, 4 bits (0 to 8) for each of 4 local slots and 32 lanes.
   * - Banks
     - Four fakeram_256x64. Bank b holds lanes 4q+b, at address {local slot, quad, level}. A word
       is 54 frame bits and 8 SEC-DED check bits. A bank is enabled only for the lanes that push or
       pop. Read data is registered, then decoded and corrected.
   * - Splitter
     - Two 32-frame buffers, used in turn by successive RETURNs, and three landing quads in front of
       them. Each cycle the lowest remaining lane leads, and the group is every remaining lane with
       the leader's return PC and depth.
   * - Reconvergence table
     - Tags (return PC, depth, valid) in flops. Lane masks and record indices in one
       fakeregfile_32x46, row {local slot, entry}. A new entry takes the lowest free position.
   * - Output sequencer
     - One in-order stage for every descriptor of the bank group, the output FIFO, one response
       credit counter for each side, and ``release_done`` when a RELEASED descriptor leaves.

The partition has 79 clock gates, on the buffer and landing quads, the tag entries, the FIFO and
queue entries and the pipeline registers.

CALL
~~~~

The header waits in the partition's input register while the beats arrive. Beat q is written into
quad q of the four banks as it arrives, at up to one beat a cycle, with each active lane's frame at
the level given by its stack pointer. A lane whose stack is full, or whose frame is deeper than the
port's depth limit, writes nothing and keeps its pointer. The frames are encoded on the way in.

RETURN
~~~~~~

The stack pointers of the slot are read in one cycle, and quads 0 to 7 are read in the next eight
at level pointer - 1. Every RETURN takes the 8 read cycles, whatever its mask. Each quad is
registered, decoded and corrected in two more cycles and lands in the RETURN's frame buffer. Once
quad 7 has landed, the splitter makes one group a cycle by comparing the 32 frames (40 bits each)
with the leader. The first group is known only when all 32 frames are in, so all eight reads are in
the latency.

Every group goes through the reconvergence table in order, and none is matched early. In the first
cycle its tag is matched against the slot's tags in flops, the merge is decided and the hit row is
read from the macro. In the second the merged descriptor is formed and the row is written back
whole. Group k+1 reads the macro while group k writes it. Each group sees the tag updates of every
earlier group at once, and the two table writes still ahead of its read are forwarded to it.
A new entry keeps the record index of the group that created it.

The two frame buffers alternate between successive RETURNs. A RETURN may start its reads before its
buffer is free. Its quads 0 to 2 then wait in the three landing quads, and its reads stall at quad
3 until the buffer frees, so a long split or an output stall never overwrites frames that are still
to be split. Three landing quads are enough for back-to-back RETURNs of up to 8 groups to run at
8 cycles each.

Operation credit
~~~~~~~~~~~~~~~~

The top sends a header to a bank group only with its one operation credit. The partition returns
the credit with a ``req_credit`` pulse in the cycle in which it takes a CLAIM, RELEASE or refused
header, in the cycle in which it takes beat 4 of a CALL, and in the cycle in which it issues the
quad 4 read of a RETURN. It holds the credit back while the operation queue has no room. This lets
CALLs and RETURNs follow each other every 8 cycles and single-flit operations every 4.

Response path
~~~~~~~~~~~~~

A bank group sends a descriptor only with a credit for its port's side, and each side's strip has a
receive FIFO of 4 descriptors for each bank group. The strip returns the credit from a register as
the descriptor leaves the FIFO, and the partition can spend it in the cycle after its input register
has taken the pulse. The loop from sending to spending the credit again is therefore 4 cycles, so 4
credits carry one descriptor a cycle to a side that is not stalled.

The credit register's input depends on ``rsp_ready`` in the same cycle, through the port's output
register and arbiter stage, so a credit for a far bank group can start at a port pin on one die
edge. The register is kept in the strip and not followed by a second one. A second register would
make the loop 5 cycles, and 4 credits would then carry 4 descriptors in 5 cycles, so a RETURN of 8
groups would take 10 cycles at a port instead of 8. Keeping the rate would need a fifth FIFO entry
for each bank group in both strips, 8 entries of about 100 flops, which would take about half of the
room under the top's ceiling of 24,000 cells (21,426 after synthesis). The single register has the
slack for its path. In layout run 29 the worst path from a
``rsp_ready`` pin (``sc1_rsp_ready`` to a receive FIFO pointer) has 142 ps of slack at SS, and the
credit register to ``u_bank_group1`` 682 ps.

Each port's arbiter stage takes the FIFO heads addressed to it round robin. A descriptor goes
straight from the stage to the port output register while the port's queue is empty and no queue
read is in flight. Queue writes follow the output stall seen in the previous cycle: while the port
output register is stalled, the stage writes its descriptors into the port's queue, which frees the
FIFOs for the other port of the strip. Once ``rsp_ready`` returns, the port's queue is no longer
written. The queue then drains while the stage holds at most one descriptor and the port's other
descriptors stay in the receive FIFOs, held back by the credits. When the queue is empty and no
read is in flight, the bypass resumes.

A descriptor takes two queue words, written in two successive cycles and read in two. A read starts
only while the port output register is empty, and the register takes the two decoded words into its
two halves as they arrive. The bypass waits while the read is in flight, so nothing else can load
the register in between. The two ports of a side take turns on the queue's single write port and
single read port, and a port reads back one queued descriptor every 4 cycles. A full queue of 16
descriptors therefore drains in about 64 cycles.

Return latency
--------------

The return latency is defined in "Interface of tipperary-cst", section Latency and throughput. The
partition's share, from the edge that loads the header into its input register (E0) to the edge
that shows the first descriptor on ``rsp_valid`` (E15), is 15 cycles. The top adds 3 before and 3
after, so the return latency is 21 cycles for every port and bank group, against a bound of 24.

======  =========  ================================================================================
Edge    Level      Event
======  =========  ================================================================================
E-3     top        The port takes the header into its ingress register
E-2     top        Ownership check, stage register
E-1     top        Crossbar output register at the partition's pin field
E0      partition  Input register
E1      partition  Stack pointers read, quad 0 bank address registered
E2-E9   partition  Macro reads of quads 0 to 7
E3      partition  Quad 0 read data registered
E4-E11  partition  Quads 0 to 7 decoded and corrected into the frame buffer
E12     partition  Last compare, first group registered
E13     partition  Tag match and merge decision, table macro read issued
E14     partition  Merged descriptor registered
E15     partition  Output register, ``rsp_valid``
E16     top        Receive FIFO
E17     top        Port arbiter stage
E18     top        Port output register, ``scN_rsp_valid``
======  =========  ================================================================================

The testbench's latency run measured 21 cycles in every cell of the 4 x 4 table
(``return_latency_max`` 21). The 3 cycles in reserve are kept for a pipeline register on the long
buses between the strips and the far pin fields, should flat timing ask for one.

Throughput
----------

With each port on its own bank group, ``rsp_ready`` high and no RETURN of more than 8 groups, the
unit sustains 4 full-wave operations every 8 cycles, that is 500 per 1,000 cycles. Each step holds
that rate:

* A CALL is 8 flits, one a cycle, and each beat is written as it arrives. The operation credit
  comes back in time for the next header to follow right after the last beat.
* A RETURN reads its 8 quads in 8 cycles, while the splitter forms up to 8 groups of the previous
  RETURN.
* A frame buffer is busy for about 19 cycles, from the stack-pointer read to the last group. With
  two buffers, a RETURN that waited for a free buffer before reading would make two RETURNs take 19
  cycles (421 operations per 1,000 cycles). The landing quads let a RETURN start reading 8 cycles
  after the previous one, and only its quad 3 may wait for the buffer.
* Every descriptor uses one cycle of the output sequencer, the receive FIFO and the port, so 8
  groups leave in 8 cycles.

Operations of different bank groups share nothing but the ownership stage, which takes all four
ports in one cycle, and the strips, where each port takes one descriptor a cycle.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Measurement
     - Result
     - Source
   * - Wave operations per 1,000 cycles, four ports
     - 500 (4,002 in 8,000 cycles)
     - testbench, ``+test=workload``
   * - Back-to-back 8-group RETURNs on one bank group
     - 8.00 cycles each
     - testbench, ``+test=split``
   * - Every port after a stall of ports 0 and 1 under full load
     - 8.00 cycles per RETURN
     - testbench, ``+test=stalls``
   * - CALL and RETURN alternating on one bank group
     - 8.00 cycles each
     - bank group RTL alone
   * - Single-flit operations on one bank group
     - 4.00 cycles each
     - bank group RTL alone

Size
----

The requirements estimate about 23,000 cells for a partition and 12,000 for the top, and accept 4
to 8 reconvergence entries per wave slot once synthesis reports the area. The entries move the
partition's size as follows (synthesized cells):

==============  =========  ==========
RECONV_ENTRIES  Cells      Registers
==============  =========  ==========
8               25,096     8,642
7               24,721
6               24,572
5               24,098
4               23,801     7,995
==============  =========  ==========

The build uses 4, the value nearest the estimate, because the entry count does not change the
throughput. The sign-off command's own synthesis of the partition counts 23,796 cells.

The top synthesized to 23,840 cells with 9,223 registers in release 1.0, against the estimate of
12,000. The estimate predates the receive FIFOs, which the second review added, and counted neither
the skid buffers nor the ownership stage, whose registers hold whole flits, beats included. Release
1.1 takes the top to 21,426 cells in the syntheses of the area recovery, which read the partition's
views of release 1.0, and to 21,412 against the views of the 1.1 partition, as the sign-off command
counts them in the release run (see Area recovery). The port behaviour that "Interface of
tipperary-cst" specifies does not change, and the top keeps room under its ceiling of 24,000 cells
for later functions.

==================================  ============  ============
Unit of the top                     Registers     Registers
                                    release 1.0   release 1.1
==================================  ============  ============
Response strips                     4,472         4,084
of them receive FIFOs               1,520 a side  1,520 a side
Port ingress                        2,144         2,144
Ownership stage                     1,140         1,140
Request crossbars                   1,096         1,096
Registers and handshake             375           375
==================================  ============  ============

With the four partitions the unit has about 116,000 synthesized cells, not the 104,000 of the
requirements.

Area recovery
~~~~~~~~~~~~~

A register of the top costs more than its flop. The kit's flops have an inverted output only, and
synthesis keeps every register at the polarity of the RTL, so 5,735 of the top's 23,840 cells in
release 1.0 were inverters, most of them just behind a register. The table gives each group of top
registers that holds a flit, a beat or a descriptor that another register holds before or after
it, and whether it stays. Cell counts come from ``make synth-cst_top`` with the partition's release 1.0
timing view.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Registers
     - Bits
     - Decision and reason
   * - Ingress main and skid
     - 2 x 257 a port
     - Kept. The two-flit ingress behind the registered ``scN_req_ready``.
   * - Ownership stage
     - 262 a port
     - Kept, and held inverted since release 1.1, 2,127 cells. It holds a port's third flit while
       that flit waits for its crossbar, which the back-pressure behaviour in "Interface of
       tipperary-cst" counts on, and the check needs a cycle of its own.
   * - Crossbar output
     - 267 a bank group
     - Kept. It sits just before the partition's input register, but without it the path from the
       ownership stage through the grant and the data select reaches the partition pins about
       740 ps after the clock before any wire (synthesis estimate), against an input budget of
       600 ps.
   * - Receive FIFOs
     - 4 x 95 a bank group and side
     - Kept. As many entries as the credit loop has cycles.
   * - Arbiter stage
     - 96 a port
     - Kept. The round-robin selection over the FIFO heads ends here, on the top's deepest path
       before repair, the queue writes read it over two cycles, and it is one of the places of
       the back-pressure table.
   * - Port output register
     - 96 a port
     - Kept. It drives ``scN_rsp_desc``.
   * - Queue read buffer
     - 96 a port
     - Removed in release 1.1, 287 cells.
   * - Queue write inputs
     - 61 a side
     - Kept. The encoder ends at a flop.
   * - Slot and bank group selects
     - 16 + 4 a port
     - Kept. One-hot copies that shorten the ownership check and the crossbar request.

The queue read buffer held the two decoded words of a queued descriptor until the port output
register was free, although the queue keeps the descriptor until it is read. A read now starts only
while the output register is empty, and the words land in it directly (see Response path). That
removes 384 data registers, 4 valid bits and 4 clock gates. The output register's input select grew
by about 100 cells, because the decoder's output meets the arbiter stage's inverted output there,
so the top went from 23,840 to 23,553 cells and 8,835 registers. The latency and the drain rate are
unchanged. A stalled port now holds one descriptor fewer, because no read moves a descriptor out of
the queue while the port stalls. The places that hold descriptors are now exactly those of the
back-pressure table in "Interface of tipperary-cst", which never listed the read buffer.

The ownership stage now holds its flit inverted. Every bit of a flit passed from the ingress main
register through the stage to a crossbar register, and synthesis kept an inverter behind each
ingress bit (1,028) and one in front of each crossbar bit (1,004), only to undo the inverted flop
outputs on either side of the stage. With the stage holding the complement, the ingress register's
inverted output loads the stage directly and the stage's inverted output is the true value that
the crossbars select. These inverters go, and the crossbars' selects change form at about the same
size. The top went from 23,553 to 21,426 cells with the same 8,835 registers, and from 5,847 to
3,718 inverters. Note that this is a choice of polarity and not a removal of storage. The RTL
states the inverted value (``op_inverted``), so synthesis and the equivalence check still keep
every register at the RTL's polarity. The crossbar registers still drive the partition pins
through an inverter, as the minimum input budget assumes (see "Partition port budgets"), and no
other register of the top changes polarity.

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
words. The 64 rows hold 16 descriptors for each of the strip's two ports. The queue's ``wclk`` and
``rclk`` each go through a clock gate of their own.

A bank word has 8 check bits in bits 61:54, and bits 63:62 are written 0. Every data bit is in
three check rows. A syndrome of weight one or equal to a data column is corrected, and any other
non-zero syndrome is uncorrectable. A queue word uses a Hsiao (55,48) code with its 7 check bits in
bits 54:48, and bits 63:55 are written 0. An odd syndrome is corrected, and an even non-zero one is
uncorrectable.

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
reset, because the kit's scan flops have no asynchronous reset. ``core_rst_n`` is synchronized in
``core_clk``, and that synchronized reset again in ``hclk``, so the register slave never sees the
core out of reset before the core logic is. Every reset is taken from its synchronizer in every
mode. The synchronizer's flops are ordinary scan flops, so scan controls the reset through the
chain and needs no bypass. A test-mode bypass was built at first and removed, because synthesis
made its multiplexer with a consensus term that left the raw reset pins on 582 clock gates and
registers. ``test_mode`` is therefore read by no logic. The top only passes it to the partitions'
pins, which keep it so that the scan controls of both levels match.

A core reset alone clears all core state and sets the depth limits to their reset value. While it is
seen in ``hclk``, register accesses end with ERROR and a handshake in flight is abandoned. After the
reset the core side acts on a request only once it has seen the request low.

A fabric reset alone clears the AHB-Lite slave and nothing else. The depth limits and ECC counts are
held in the core domain, so they keep their values. The master is reset at the pin, but the slave
only through its synchronizer, so the slave takes the write data at the first data-phase edge and
starts the request only once its synchronized reset shows the edge after it. A write whose master
was reset before its data was taken therefore never starts, even where the synchronizer takes an
extra edge because the pin fell close to the data edge. Every register transfer waits for this. The
fabric side's address, data and direction registers of the handshake have no reset and are held from
the request until the acknowledge has returned low, and after ``hresetn`` the fabric side starts no
request until it sees the acknowledge low. A write in flight therefore reaches the core whole, with
the data that the master drove before its reset, or not at all. Only bits 7:0 of the write data
cross, and the core side takes them into its own registers one cycle before it acts on them. The
slave takes an address phase even while its synchronized reset is still asserted after ``hresetn``
rises, and answers it once that reset has ended.

The minimum reset lengths are given in "Interface of tipperary-cst", section Clocks and resets (16
``core_clk`` and 8 ``hclk`` cycles for the core reset, 8 ``hclk`` cycles for the fabric reset). The
logic needs less:

* The core reset must be low for 2 ``core_clk`` cycles to pass the synchronizer. The core domain is
  then clear 4 cycles after the pin falls: two synchronizer stages, the partition's own reset
  register and the clearing edge. Clock gates open while reset is asserted, so gated registers are
  cleared on that same edge.
* It must also stay asserted for about 3 ``hclk`` cycles after the core domain has it, so that the
  ``hclk`` synchronizer sees it. A shorter reset can hang a handshake in flight, because the core
  side then waits to see the request low while the fabric side, which never saw the reset, holds
  the request and waits for the acknowledge.
* The fabric reset needs 2 ``hclk`` cycles. It need not wait for the handshake, because the fabric
  side starts nothing new until the acknowledge is low.

The specified lengths cover these with margin, which also covers a pin edge that arrives just after
a clock edge.

Clock gates are kit ICG cells behind ``cst_clock_gate``. Their test enable is ``scan_en``, and each
gate opens while its reset input is asserted (enable OR reset). The top gates its ingress,
ownership stage and strip registers and the queue macros' clocks.

The unit has full scan. Plain flops are swapped for SDFH scan flops after the floorplan and stitched
by location after the first global placement. No chain ends on the first stage of a synchronizer.
The kit's scan flop has only an inverted output, so a chain inverts the data at each flop. Each
partition has four chains of 1,998 or 1,999 registers, which run in series at the top, so top
chains 0 to 3 each run through one bank group. Chain 4 holds the top's ``core_clk`` registers and
chain 5 its ``hclk`` registers. In the ``shift`` mode both clocks run at 100 MHz, and ``scan_en``
and ``test_mode`` are held by case analysis.

Floorplan
---------

The flow derives the outlines from the netlists that it reads. This section gives the derivation
and the result, and "Floorplan of tipperary-cst" gives the pins, bus routes and grid as built.

Partition
~~~~~~~~~

The core is sized on the cell area after the scan swap, with the macros, at 56% utilization and an
aspect of 1.40:1, the widest that the requirements allow, because the top's die grows with the
partition's height and not with its width. The cells are grown by 9% for taps, the clock tree, hold
buffers and repair. The layouts at 1.40:1 grew them by 11.2% and 12.0%, and 9% keeps the routed
core under 57.2% without adding a row pair (see "Layout runs", record Layout of release 1.1). Its
height is a whole number of row pairs, which keeps the rows' orientation right in the mirrored
copies. For the 23,714 cells that synthesis gives in the release, that makes a core of
141.264 x 100.980 um (374 rows) and a die of 142.128 x 102.060 um, 14,506 um2, within the goal of
14,950 um2.

Two banks are stacked on the west edge (MY) and two on the east edge (R0), flush with the core's
north edge, with their pins facing the centre. The 32x46 register file is flush with the north
edge. The space between the bank columns holds the read registers, decoders, splitter and table,
and the 16 um below the banks holds the pin field's registers. All 394 signal pins are on the south
edge on M5, one every third track, in 65 um of edge. The power pins are on M6. The partition
routes on M1 to M6.

The partition's whole sign-off run of layout run 43, the layout of release 1.1, passed 28 checks
and ended SIGNOFF PASS. Figures that rest on the macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Figure
     - Result
     - Estimate
   * - Die, core
     - 142.13 x 102.06 um, 141.26 x 100.98 um
     -
   * - Utilization after routing
     - 56.6%
     -
   * - Cells placed, without taps
     - 28,467
     -
   * - Setup slack at SS, TT, FF
     - 43.7, 97.3, 126.3 ps
     - yes, on macro paths
   * - Hold slack at FF
     - 9.8 ps
     - yes, on macro paths
   * - Clock skew, clock-pin slew
     - 23.9 ps, 32.5 ps
     -
   * - Router violations, DRC violations
     - 0, 0 (17,734 markers of rules that stock blocks break are not judged)
     -
   * - LVS
     - pass
     -
   * - Static IR drop, of 1% allowed
     - 0.56%
     - yes
   * - Power on the workload
     - 37.4 mW, 32.2 mW of it in the macros
     - yes

The partition carries 2,182 hold buffers, 232 of them at its outputs for the minimum output
budget.

Top
~~~

``u_bank_group0`` is placed north-west and ``u_bank_group1`` north-east in R0, and
``u_bank_group2`` south-west and ``u_bank_group3`` south-east in MX, so every pin field faces the
band. The origin of each copy lies on the top's row and track grid, so its pins are on the top's
tracks in both orientations. One partition implementation must hold in all four placements.

The band height is set by the wires that cross its centre cut: about 1,060 request wires (four
ports' headers, beats and controls, with the reserved bits dropped) and 400 response wires, 1,460 in
all. They run on M4 and M6, which give 20.8 and 15.6 tracks per um of height. At 56 um the band has
2,042 tracks, and the wires take 72% of them. The top's floorplan gives the band 56.16 um, and the
global route of its placement in layout run 12 found no congested gcell.

The die's height stacks a south channel, a partition, the band, a partition and a north channel. Its
width follows from the aspect of 1.2:1, and the port strips at the west and east edges take what the
partitions and the middle channel between them leave. Release 1.1 brings the south pins in through
the middle channel, so the south channel holds only a row below the partitions (1.62 um, like the
north channel), and the die is 317.088 x 263.520 um, 83,559 um2. Each strip holds its ports'
registers, the receive FIFOs, the arbiters and one queue macro, level with the band. The channels
are at most 8 um. ``sc0_`` and ``sc1_`` have their pins on the west edge and ``sc2_`` and ``sc3_``
on the east edge, on M4 and M6, north and south of the queue. AHB-Lite, scan, clocks and resets have
theirs on the south edge at the mouth of the middle channel, on M5 and M7, and the register slave
stands in that channel. Every top register that meets a partition pin (the copy's crossbar, its
receive FIFOs in both strips and their credit registers) is fenced in front of that copy's pin
field, so the top's share of each boundary path stays within the partition's budgets. Each strip's
output stage is fenced at the band's middle on its own side, between the FIFOs that it reads. The
top routes on M1 to M7, and M8 and M9 carry power. The sizes are given in "Floorplan of
tipperary-cst", section Top level.

Power grid
~~~~~~~~~~

In the partition, M1 and M2 rails follow the rows, and M5 and M6 straps cover the core, macros
included, with the supply pins on M6. The table's register file has M5 straps of its own. At the
top, rails and M5 and M6 straps cover the band, strips and channels, M7 straps run over everything
and join the partitions' M6 pins, and an M8 and M9 mesh covers the whole die with the supply pins on
M9. The drops of the two levels add, so the 3% static limit is split into 1% inside the partition
and 2% at the top. The macros draw 17 mW in each partition and 4 mW in the strips.

Spare cells
~~~~~~~~~~~

From release 1.2 on, both levels carry spare cells, so that a late functional fix changes only
metal and via masks. They are laid in groups after global placement, and the flow keeps the groups
whatever the RTL holds. Each group is one mix of RVT cells, the threshold voltage of most of the
logic, with its inputs tied low by a tie cell of its own and its gate outputs left open:

================  =====  ===================================================================
Cell              Count  What a fix takes it for
================  =====  ===================================================================
INVx1             2      Polarity of a signal, or a short buffer
BUFx2             2      A new or longer net to a distant load, and fanout
NAND2x1, NOR2x1   2, 2   Any AND or OR term, a decode or a gate on an existing enable
AOI21x1, OAI21x1  1, 1   A mux or a term added to a function in one stage
XOR2x1            1      A compare, a parity or an inversion under control
SDFHx1            2      A new register bit
NAND2x1, NOR2x1   1, 1   The synchronous reset of the flop beside it, one gate each
================  =====  ===================================================================

The kit's scan flops have no reset and only an inverted output, so a spare flop cannot stand
alone. Each sits on its level's scan chain with its output feeding the chain, and a fix builds its
reset from the NAND2 or NOR2 set aside for it (a NOR2 of the reset and the inverted next state
clears to 0, a NAND2 sets to 1). Spare flops are on the clock tree and the chains in the base, so
an ECO changes neither the tree's sinks nor the chains. The flops of the group nearest the top's
``hclk`` registers are on ``hclk``, and every other spare flop is on ``core_clk``. The gates are
kept from timing repair, while the flops are left free, because the clock tree builder cannot
wire a flop that is kept. Repair may therefore size a spare flop up where its scan link is long.

Every standard cell lies within 25 um (Manhattan) of a group that holds every kind. That distance
follows from the weakest spare and from the slack of the paths that a fix enters:

- The weakest spare, NAND2x1, reaches Liberty's 320 ps maximum transition at SS at 21.9 fF, about
  115 um of wire at 0.173 fF/um. A spare within 25 um of the cells it joins drives at most about
  50 um there and back, 10.6 fF with two loads, which switches in about 85 ps with a 165 ps
  transition, half the limit.
- One such stage therefore costs a path about 90 ps at SS. In the 1.2 layouts, 98.4% of the
  partition's functional endpoints and 99.7% of the top's have 100 ps of setup slack or more at
  SS, so a fix of one or two stages fits almost anywhere.

Groups are sited by farthest point: the first at the cell nearest the core's centre, then each at
the cell farthest from every group so far, until every cell is within the siting distance and the
spares make at least 1.2% of the cells. From release 1.3.1 on, the top's groups also cover its
band's free rows, point by point every 4 um, and not only the cells that stand at siting. The
count is thus derived from the level's shape:

==================  ======  ======  =========  ==========  =====================  =============
Level               Groups  Spares  Tie cells  Share       Siting distance        Farthest cell
==================  ======  ======  =========  ==========  =====================  =============
``cst_bank_group``  26      390     26         1.3%        23 um, placed cells    23.6 um
``cst_top``         49      735     49         2.4%        22 um, cells and band  22.9 um
==================  ======  ======  =========  ==========  =====================  =============

The share is of the routed level's cells, taps left out, and the farthest cell is measured on the
routed layout from the centre of a group that still holds a spare of every kind. The partition
needs only the 1.2% share. The top needs more groups for the distance alone, because its cells
lie in a long band, two strips, the middle channel and the pin-field fences. Groups that fall in
a pin-field fence join its group of cells. ``make census`` lists the spares by level, kind and
region, gives each group's place, and counts the spares that a fix has taken, and ``make
spare-reach`` holds both routed levels to 25 um.

The spares stay sited at placement, because their flops must be on the clock tree and the scan
chains, so the siting must allow for what the later stages add and move. In release 1.3 the top's
groups were sited to 24.7 um, and its routed cells lay up to 31.5 um from a group (96 cells beyond
25 um). The group centres had not moved after placement. The cells beyond were repeaters and port
buffers that legalizing had moved from the pin fields and the lanes into the free rows at the
band's ends, where no cell stood when the groups were sited, and a few registers and hold buffers
beside them. A margin on the distance alone does not reach such cells:

=====  =============================================  ======  ==============  ===============
Run    Siting                                         Groups  Farthest cell   Cells beyond 25
=====  =============================================  ======  ==============  ===============
71     24.7 um over the cells (release 1.3)           39      31.5 um         96
72     18 um over the cells, the 6.8 um drift of 1.3  65      29.5 um         11
78     23 um over the cells, legalized first          39      29.8 um         83
80     23 um over the cells                           44      30.6 um         31
81     22 um over the cells and the band's rows       49      22.9 um         0
=====  =============================================  ======  ==============  ===============

Covering the band's rows bounds the distance of any cell that a later stage puts there. What is
left is the legalizing of a group's own cells around its site, which moved cells 1.6 um beyond the
siting distance in release 1.2, so the top sites its groups 3 um inside the 25 um reach. The
partition's groups, sited at exactly 25 um up to release 1.3.1 (24.6 um routed), are sited 2 um
inside the reach from release 1.4 on. At 22 um its clock tree came out a level deeper (layout run
95), at 23 um it kept six levels. The partition's cells fill no band, so it sets no row step.

Buses of the band
~~~~~~~~~~~~~~~~~

From release 1.3 on, the top's long buses follow the plan below rather than the repair step's own
choices. In release 1.2 the top held 3,032 electrical repair buffers on 119 mm of driven wire, and
four bus families held 2,415 of them. Counted with every buffer that the flow added along their
wires (electrical repair, setup repair and hold), the four families held 5,611 of the top's 9,123
added buffers. The figures here come from ``make census`` on release 1.2's routed top (layout run
46, rebuilt by the release run of 1.2.1), whose bus census (``flow/cst_top/bus_census.tcl``)
follows every logical wire of a family through the buffers that the flow added.

Routes
^^^^^^

=========================  =================================  ==================================  ================  ====================
Family                     Drivers                            Loads                               Reach (um),       Wires of 60 um or
                                                                                                  median, longest   more, of 175 um
=========================  =================================  ==================================  ================  ====================
FIFO reads                 Head registers and read logic of   The two port arbiters of each       5.0, 224.4        384, 135
                           the eight receive FIFOs, in the    strip and their stage registers
                           fence of each copy's pin field
Request data in            ``scN_req_data`` pins on the west  Ingress registers ``g_ingress[N]``  109.0, 142.0      864, 0
                           and east edges, on M4 and M6       in the band, about 100 um in
Ownership stage            ``op_inverted`` registers of the   The muxes of the four request       51.6, 111.3       348, 0
                           four ports at the die centre       crossbars, at the pin fields
Crossbar request data      The crossbars' muxes               ``req_data`` registers of each      6.0, 141.7        640, 0
                                                              crossbar, in the copy's fence
=========================  =================================  ==================================  ================  ====================

The reach is the Manhattan distance from a wire's driver to its farthest load. Every family runs
along the band, horizontally, and turns north or south at its ends. The FIFO reads of a strip's
own side reach 40 to 100 um, those of the far side cross the die centre and reach up to 224 um.
Each ownership bit feeds all four crossbars, two at each end of the band: its route runs west and
east from the centre, and each branch turns north and south at its pin field. The plan drives
both branches from one repeater beside the register, gives the branch toward the farthest
crossbar a stage repeater where it passes the stage length, and leaves the loads on the near side
on the first repeater.

Track budget
^^^^^^^^^^^^

A vertical cut through the 56.16 um band crosses 1,455 M2 tracks, of which the rails take about
200, 1,170 M4 tracks, and 877 M6 tracks, of which the straps take 120. The table counts the
horizontal wires that cross each cut, joined per net, in release 1.2 and as the plan assigns
them. The plan keeps the other traffic on the layers that it took in 1.2, puts every FIFO read on
M6, puts the request data on M4, and shares the ownership stage and the crossbar data between M2
and M4 in proportion to their free tracks. The vertical hops run on M7 for the FIFO reads and on
M3 and M5 for the rest.

=======  =====  =======  =========  =========  =====  ======================  ======================
Cut,     FIFO   Request  Ownership  Crossbar   Other  Release 1.2, M2 / M4 /  Plan, M2 / M4 / M6
x (um)   reads  data                data                M6 (use)                (use)
=======  =====  =======  =========  =========  =====  ======================  ======================
12.6     0      433      0          0          441    226 / 367 / 281         165 / 642 / 67
                                                       (18 / 31 / 37%)        (13 / 55 / 9%)
83.5     342    316      30         292        439    387 / 616 / 416         390 / 549 / 480
                                                       (31 / 53 / 55%)        (31 / 47 / 63%)
132.3    388    0        304        547        371    381 / 709 / 520         589 / 550 / 471
                                                       (30 / 61 / 69%)        (47 / 47 / 62%)
162.9    389    0        949        192        239    640 / 588 / 541         690 / 643 / 436
                                                       (51 / 50 / 71%)        (55 / 55 / 58%)
233.4    348    441      4          164        365    362 / 530 / 430         249 / 586 / 487
                                                       (29 / 45 / 57%)        (20 / 50 / 64%)
304.5    0      433      0          0          454    229 / 372 / 286         167 / 660 / 60
                                                       (18 / 32 / 38%)        (13 / 56 / 8%)
=======  =====  =======  =========  =========  =====  ======================  ======================

Use is of the free tracks (1,255 on M2, 1,170 on M4, 757 on M6). The cuts are the outer ends of
the copies (12.6 and 304.5 um), the two pin fields (83.5 and 233.4 um), the tightest gcell of
release 1.2's global route (132.3 um) and the die centre. M6 binds at the pin fields, where the
FIFO reads meet the request data and the other traffic, and stays at 64% or less. The request
data, the ownership stage and the crossbar data leave M6 for M4 and M2, which makes room for the
FIFO reads, the longest wires of the band, on the least resistive layer. M2 carries only the short
hops of the ownership stage and the crossbar data, about 50 to 110 um.

Repeater distance
^^^^^^^^^^^^^^^^^

Each family is held to its layers and cut into stages by one repeater, BUFx6f (RVT). Its figures
at SS (0.63 V, 100 C), read from Liberty at an input transition of 40 ps, are an intrinsic delay
d0 of 29.5 ps, a drive resistance R of 1.09 kohm (from the slope of delay over load), an input
capacitance of 1.12 fF and an output transition of 2.41 ps per fF. The wires are priced with the
kit's estimates per layer, which its extraction rules were fitted to:

=====  ===============  ===============
Layer  r (ohm/um)       c (fF/um)
=====  ===============  ===============
M2     46.2             0.185
M4     20.3             0.189
M6     11.9             0.176
M7     12.5             0.147
=====  ===============  ===============

A stage of length L costs d0 + R (cL + Cin) + 0.38 r c L^2 + 0.69 r L Cin. Delay per unit length is
least at L_opt = sqrt((d0 + R Cin) / (0.38 r c)). The far end's transition is taken as the root
sum of squares of the driver's ramp (2.41 ps/fF times the load, plus 5 ps) and the wire's own rise
(0.9 r c L^2). The slew target is two thirds of Liberty's 320 ps maximum transition, 213 ps.

=====  ======  ====================  ===========  ==================  =====================
Layer  L_opt   Transition at L_opt   ps/um at     Longest stage at    Plan's stage length
       (um)    (ps)                  L_opt        213 ps (um)         (um), ps/um there
=====  ======  ====================  ===========  ==================  =====================
M2     97      89                    0.868        160                 105, 0.870
M4     145     104                   0.646        229                 140, 0.646
M6     197     117                   0.514        297                 175, 0.516
=====  ======  ====================  ===========  ==================  =====================

The least-delay length is within the slew target on every layer, so it sets the distance. The
first trial layouts used it (record Buses of the band) and found the buses' edges at 150 to 310 ps
after routing. As extracted, a bus wire in the band carries more than the kit's averages, because
its neighbours run at the least spacing and its route climbs through vias and jogs. Taken over the
repeater nets of 60 um or more that run mostly on one layer (layout run 59), the band's wires
measure:

=====  ======  ===========  ===============  ===============
Layer  Nets    Length (um)  r (ohm/um)       c (fF/um)
=====  ======  ===========  ===============  ===============
M2     31      2,895        38.2             0.217
M4     814     62,032       27.4             0.227
M6     443     40,914       18.2             0.249
=====  ======  ===========  ===============  ===============

Two routed stages of that layout also show the far end's rise at about 1.35 r c L^2 rather than
0.9. With these figures the top's flow prices the band's layers in its estimates, and the lengths
come out shorter:

=====  ======  ====================  ===========  ==================  ==================
Layer  L_opt   Transition at L_opt   ps/um at     Length at 150 ps    Longest stage at
       (um)    (ps)                  L_opt        (um), ps/um there   213 ps (um)
=====  ======  ====================  ===========  ==================  ==================
M2     99      124                   0.888        110, 0.892          133
M4     114     130                   0.807        124, 0.809          152
M6     134     140                   0.745        139, 0.746          172
=====  ======  ====================  ===========  ==================  ==================

The plan's stage is the length at which the far end's edge reaches 150 ps: 140 um on M6, 125 um on
M4 and 110 um on M2, within 0.6% of the least delay per micron and well within the 213 ps target.
An edge target of 100 ps, as sharp as release 1.2's repair left its buses (113 to 116 ps at the
worst), doubled the repeaters in a trial (layout run 61, 7,297 repeaters) and took the count above
release 1.2's, so the plan keeps 150 ps. A weaker repeater fares worse: BUFx4 reaches its least
delay on the kit's M6 at 232 um with a 183 ps transition and 0.660 ps/um, and BUFx2 breaks the slew
target before its optimum.

Every bus wire of 60 um reach or more gets a repeater beside its driver, because the drivers of
these wires (register outputs, AND-OR gates and the sub-cores' BUFx2 at the pins) pass 150 ps
within that length. Then a stage repeater is placed every stage length along the route, toward
the farthest load. With the reach of release 1.2's placement, the plan expects these repeaters and
delays:

=========================  ========  ==========  ==========  =========  =========================
Family                     Layers    Stage (um)  Wires       Repeaters  Longest wire at SS
                                                 with one
=========================  ========  ==========  ==========  =========  =========================
FIFO reads                 M6, M7    140         384         741        224 um, 2 stages, 172 ps
Request data in            M4, M5    125         864         1,145      142 um, 2 stages, 137 ps
Ownership stage            M2 to M5  110         348         351        111 um, 2 stages, 129 ps
Crossbar request data      M2 to M5  110         640         825        142 um, 2 stages, 140 ps
All                                              2,236       3,062
=========================  ========  ==========  ==========  =========  =========================

A wire gets one repeater beside its driver and one more for each stage length that its reach
passes. The delay of a wire is the sum of its stages by the formula above with the measured
figures, on M2 for the ownership stage and the crossbar data, the worse of their two layers. None
of them comes near the timing of its path, because every family's worst path in release 1.2 had at
least 36 ps of slack and the repeaters replace the buffers that stood there. Against release 1.2's
4,993 buffers on these wires (repair, setup and hold together), the plan expects about 3,100
repeaters and the hold buffers of the request inputs.

In the flow
^^^^^^^^^^^

The top places by its own script (``flow/cst_top/place.tcl``). Global placement is timed but adds
no buffers, so that the plan's repeaters come first. ``flow/cst_top/buses.tcl`` then finds the
families' wires by their registers and ports (``flow/cst_top/bus_families.tcl``), lays the
repeaters with ``insert_buffer`` at their sites along the route, and holds each family to its
layers through a hook (``tools/hooks/bus_layers.tcl``) with the router's own command for a net's
layer range. The router, the estimates and the repair keep that range, and nets behind new buffers
take it over. The estimates price a held net on its layers (a 21 um net came to 3.43 fF held to M2
and M3 and to 3.28 fF held to M6 and M7), and the top's stages set the measured figures above for
M2, M4 and M6. Repair then mends what the plan leaves. Setup repair takes out no buffer, so that
the repeaters stay, and after it each placed stage sizes up a repair buffer or adds a repeater on
any bus wire whose edge is slower than 150 ps on its estimates. Hold repair may use the kit's delay
cells (HB1xp67 to HB4xp67), which the rule against thin cells bars everywhere else, since one of
them does the work of several buffers. The placed stages' setup repair also pads the hold misses
that it meets, so hold is set aside while it runs and repaired after it. On global routes that
hold repair prices the wires at the kit's figures. The measured figures above also fall on the
clock trunks, which run on M4 and M6, and read the gated branches of the response FIFO entries up
to 45 ps late at FF, against 11 ps at the partitions' clock pins. Repaired on them, release 1.5.1's
top padded some 940 FIFO entry paths at global route that kept 60 to 90 ps of hold once routed
(layout run 120). The top's routed repair keeps more hold in hand than the
partition's 5 ps, because the top's input ports close hold on the routed wires alone: with 5 ps
the 1.3 candidate ended at +5.1 ps, and 12 ps took 36 more hold buffers. With the trunk of release
1.3.1, sign-off read 4.8 ps less than the repair on an input's path at SS (+7.3 ps in layout run
83), so the repair keeps 17 ps. From release 1.3.1 on, the routed repair also aims at 130 ps of
setup rather than at none, and hold repair leaves the paths that much at every stage. Release 1.3
closed at +136.4 ps by the way its repair fell out, and the spare groups of 1.3.1 alone took the
same flow to +53.6 ps (run 81), on a receive FIFO's read pointer whose paths cross the band. The
placed stages' setup repair still aims only at meeting setup: aiming it at 130 ps as well (runs 83
to 87) took 322 to 965 more setup buffers, and with 17 ps of hold the count passed its cap. Where
setup repair splits the loads of a partition output, the flow sizes the small inverters and buffers
that it put behind the pin up to x4, since a pair of INVx1 alone spent more than the top's 300 ps
share of a copy's output budget in run 85.

In release 1.2 the routed repair's crosstalk cure, a step of the router's own that no limit of the
requirements or of the sign-off command asks for, sharpened every edge slower than 113 ps on the
nets into and over the partitions, and added 2,613 buffers after routing. The plan's repeaters and
edge target take its place on the buses, so the top turns it off (``tools/hooks/bus_repair.tcl``).
The partition keeps every setting of release 1.2.

Coupling
~~~~~~~~

The sign-off command times the extracted wires with each coupling capacitor grounded at its
value, and it has no crosstalk analysis. From release 1.3.1 on, an estimate of the project's own
gives what switching neighbours can do to the top's delays. It covers delay only.

The estimate
^^^^^^^^^^^^

Every session reads each SPEF of the sign-off run twice: once as the late parasitics, with every
coupling capacitor at twice its value (``read_spef -max -coupling_reduction_factor 2``), and once
as the early parasitics, with the coupling dropped (``read_spef -min -coupling_reduction_factor
0``). The timer takes the late wires for late paths and the early ones for early paths, clock
branches included, so a slowed capture clock gives no setup back and a quickened one no hold.
Clock reconvergence pessimism removal stays on, as the timer has it. The constraints are read on
the nominal wires first, so that their reference pins are those of sign-off.

``make coupling`` (``checks/coupling.tcl``) times the routed top in func and shift, at SS and at
FF, with the copies timed by their views, and the routed partition alone in the same four sessions
with its own constraints. The partition's register paths gate. Its port paths are reported for
information only, because their far ends are the top's registers. ``make flat-coupling`` times
both levels flat, each copy's SPEF read the same way under its instance, and gives three verdicts
in each session: paths inside one copy, boundary paths and the top's own paths. A path is classed
by the pins of its data path, not by the names of its ends. A path through any pin of a copy is a
boundary path, the scan links from each copy's ``scan_out`` back to its own ``scan_in`` through the
top's wires among them. Either check fails on a negative slack of the paths that it gates, on a
SPEF without coupling capacitors, or on a missing or unread report line. ``make coupling`` also
lists the 200 nets whose stage delay moves most, with their family, main layer and kind.

An input's delay counts from a reference register's clock pin. On a hold path from such an input
the timer takes the early arrival at that pin and the late arrival at the capture register, and
removes no reconvergence pessimism between the two, so the clock path that both share counts early
on one side and late on the other. A hold check compares one clock edge with itself, and a shared
wire cannot be both quickened and slowed. The estimate therefore adds the credit that the timer
leaves out: for each hold path from such an input, the late minus the early arrival at the last pin
that both clock paths share. Setup paths, which compare two edges, get none, and neither does a path
whose clock paths share no pin. A path whose shared pins cannot be found fails the check
(``make coupling-credit-negative``). Every session gives both figures, as timed and with the credit,
and the items ``coupling_top`` and ``coupling_flat_top`` are judged on the credited ones.

Worked on the worst hold path of release 1.3.1 at SS, from ``sc1_req_data[30]`` to
``g_ingress[1].u_ingress.skid_flit[30]``: both clock paths run through ``core_clk``,
``clkbuf_0_core_clk``, ``clkbuf_1_0__f_core_clk`` and ``clkbuf_2_0_0_core_clk``. At the output of
the last of these the early launch side arrives at 109.8 ps and the late capture side at 152.9 ps,
and the report removes 0.0 ps of pessimism. The credit is 152.9 - 109.8 = 43.1 ps, so the slack of
-65.1 ps as timed becomes -65.1 + 43.1 = -22.0 ps.

On release 1.3.1 (layout run 89) the three classes of the flat run split as follows, in ps, with
failing endpoints in brackets, hold from inputs as timed and with the credit:

====================  ===============  =================  ===================================
Class                 Setup at SS      Hold at FF         Hold at SS
====================  ===============  =================  ===================================
Inside one copy       -45.9 (379)      -7.7 (312)         +5.6
Boundary              above +20        +3.4               above +20
Top's own             above +20        -51.8 (2,372),     -65.1 (1,789), credited -22.0 (289)
                                       credited -25.2
                                       (1,027)
====================  ===============  =================  ===================================

Shift mode gives the same hold figures. No boundary path fails, so none may stay listed and every
boundary path gates: the worst, +3.4 ps of hold at FF, runs from the crossbar's
``g_xbar[2].u_xbar.req_data[169]`` into ``u_bank_group2``'s ``in_beat[169]``. Every miss that the
two-way split of 1.3.1 counted as "top and boundary" runs from a top input to the top's ingress and
register-slave registers and touches no copy.

A Miller factor of 2 is an estimate, not a bound. A neighbour whose edge is faster than the
victim's pushes it further, and the top's buses are slow victims at 144 to 182 ps. The estimate
also leaves out:

- timing windows, so that every neighbour switches against a late victim and with an early one;
- glitch noise on a quiet net, which is not measured at all;
- couplings under the extraction's threshold, which the SPEF holds as ground;
- the copies' own wires in the top's sessions, where the views carry them at nominal coupling;
- the coupling between a top wire over a copy and the copy's wires beneath, which neither SPEF
  holds (see below).

Neighbours
^^^^^^^^^^

The coupling census (``make census``, ``flow/cst_top/coupling_census.tcl``) sorts the routed top's
wires by bus family and main layer on the sign-off extraction at SS. On release 1.3's top:

========================  =====  =====  ===========  ============
Class                     Layer  Nets   Wire (mm)    Coupled
========================  =====  =====  ===========  ============
Request data in           M4     2,223  113.0        73.9%
FIFO reads                M6     1,486  80.0         70.8%
Crossbar request data     M4     1,298  63.5         64.5%
Ownership stage           M4     461    14.8         63.9%
Other logic               M4     3,357  72.4         65.5%
Other logic               M6     1,086  54.3         57.9%
Clock trunk               M6     74     4.4          29.2%
Clock leaves              M3     272    7.6          37.5%
========================  =====  =====  ===========  ============

The request data in and the FIFO reads run as wide buses side by side over the band's length, so
most of their capacitance is to each other: of the 14,478 pairs of nets coupled by 0.5 fF or
more, 3,372 are two request wires and 2,930 two FIFO reads. The clock nets couple much less, the
trunk least, because the tree builder already gives the upper half of its levels (147 of the 584
clock nets of 1.3) a rule of double spacing.

Wires over the copies
^^^^^^^^^^^^^^^^^^^^^

The copies' abstract obstructs M1 to M6 over its whole outline, and the top's nets are held to
M2 to M7, so a top wire can cross a copy on M7 only. On release 1.3's routed top two do, from the
south pins to the band: ``scan_en`` over ``u_bank_group2`` (107 um) and ``scan_in[1]`` over
``u_bank_group3`` (116 um). Beneath them lie the copy's M6 wires, which neither SPEF pairs with
them. ``scan_en`` is held constant by case analysis in both modes and is not timed. ``scan_in[1]``
is timed in shift mode only: under the flat estimate its path to ``u_bank_group1`` has 64.4 ps of
hold at FF and 9.0 ns of setup at SS. As a worst case, let the copy's M6 take the whole early
capacitance of the net (13.8 fF): its driver's stage then loses at most its whole delay, 16.0 ps,
and 48 ps of hold remain. No other top wire lies inside a copy's outline beyond its pins.

The clock trees
^^^^^^^^^^^^^^^

On release 1.3's top the estimate fails hold in every session, by 88.8 ps at SS and 57.6 ps at FF
(1,911 and 2,373 endpoints), and setup at SS by 3.0 ps on one endpoint. Of the 2,012 failing hold
endpoints within reach of the worst at FF, 1,986 are the ingress registers behind the request pins
and 12 the register slave's behind the AHB-Lite pins. An input's delay counts from a reference
register's clock pin, and the timer removes no reconvergence pessimism between that pin's clock
path and the capture clock. The whole tree, trunk included, is then early on one side and late on
the other. On the worst path at SS the two clock paths end 108 ps apart (306.8 ps early at the
reference pin, 414.6 ps late at the ingress register), where the data path takes 32 ps.

The clock nets decide whether the trees need a further rule. With the trunk's coupling set to
nothing in the same sessions (the 141 clock nets that drive only the tree's buffers and gates),
hold rises to -29.1 ps at SS and -24.5 ps at FF. With the leaves' coupling set to nothing it stays
at -86.6 and -56.7 ps. The trunk's coupling is to wires that cross it: ``clknet_1_0__f_core_clk``
runs 145 um on M6 along the band with 10.9 fF coupled to 152 nets, the largest 1.0 fF. A rule of
wider spacing reaches only its neighbours on the same layer.

Fixes
^^^^^

Each fix below names its share of the budgets that stay (553 buffers under the cap of 8,210,
0.3 mW of the top's own power, and the free tracks at the band's six cuts, M6 70% used at
132.3 um and M4 72% at 83.5 um) before its run. On release 1.3 the trunk crosses the six cuts on
0 to 23 M6 wires and 0 to 6 M4 wires.

======================================  ==================================  ====================
Fix, layout run                         Share                               Hold under the
                                                                            estimate, SS / FF
======================================  ==================================  ====================
Release 1.3, run 71                     (none)                              -88.8 / -57.6 ps
Trunk at three times the spacing, 73    up to 46 M6 tracks at 83.5 um       -89.7 / -55.5 ps
Trunk stages of 50 um at most, 79       19 clock buffers, 14 levels for 10  -108.1 / -67.5 ps
Trunk driven by BUFx16f, 82             no buffer or track; 61 to 81        -64.9 / -37.3 ps
                                        larger buffers, 0.1 mW of the top
======================================  ==================================  ====================

Wider spacing moved the trunk's coupling by 0.2 fF. Shorter stages added levels, and with them
delay that the 5% derate and the coupling both spread. A larger trunk buffer's delay moves less
with the load that the coupling adds, so run 82 gained 24 ps at SS and 20 ps at FF, and 1.3.1 keeps
it. Its release layout (run 89) ends at -65.1 ps at SS and -51.8 ps at FF, with setup met by
+29.7 ps. The rest is out of reach within the budgets. Hold repair under the estimate would need at
least one delay cell on each of some 2,000 ingress and register-slave endpoints, four times the
buffers left. Spacing the request data, 2,223 nets that fill 72% of M4 at 83.5 um, would need the
tracks of a second band. The estimate therefore stayed open on the top's own paths in releases
1.3.1 and 1.4. Release 1.5 cures them below the last clock pin that the reference register shares
with the capture register, which these trunk fixes did not reach (part The top's own paths).

The tree builder's double spacing on the upper clock nets stays. Without it, on the top of layout
run 99, hold under the estimate fell to -178.6 ps at SS as timed and the boundary paths missed by
18.5 ps with the credit, against -81.5 ps and a boundary that met the estimate on run 97 with the rule.

The paths inside the copies are the partition's own, and release 1.4 cures them in the partition.

Inside the partition
^^^^^^^^^^^^^^^^^^^^

Release 1.3.1 carries the partition of release 1.2, which was laid before the estimate existed.
Inside its copies the flat estimate fails setup at SS by 45.9 ps on 379 endpoints and hold at FF by
7.7 ps on 312, the same lines in every copy. Timed alone as the estimate reads it, the partition
gives the same slacks within 0.1 ps: the launch and capture clocks of every failing path split at
the copy's own root buffer (``clkbuf_0_core_clk``), so the top's tree above it is common and
reconvergence pessimism removal credits it. The partition's misses can therefore be cured inside
the partition. The coupling census (``make census``, ``build/census/cst_bank_group_coupling.rpt``)
lists every net of the failing paths with its layers, length, capacitance and largest neighbours.

The failing paths group by start and end unit. The figures are per copy, on the worst path of each
group, with the loss taken on the same pins between nominal wires and the estimate. "Clock" is the
change of the two unshared clock branches after the pessimism removal.

======  =========================================  ====  =======  ========  ========  =======  ========
Group   Start to end                               Ends  Est.     Nominal   Loss      Data     Clock
======  =========================================  ====  =======  ========  ========  =======  ========
S1      ``split_buffer_copy`` to ``leader_key``    49    -45.9    +94.7     -140.6    -114.3   -24.0
S2      ``read_register`` to ``buffer_first_key``  13    -40.1    +36.7     -76.7     -52.9    -22.7
S3      ``split_first`` to ``leader_key``          5     -28.2    +102.1    -130.3    -104.0   -24.2
S4      ``quad_frame`` to ``have``                 25    -13.1    +133.7    -146.8    -119.9   -25.3
S5      ``read_register`` to ``ecc_corrected``     1     -10.8    +67.0     -77.9     -54.8    -22.2
S6      ``quad_frame`` to ``u_order_queue.count``  2     -6.0     +129.0    -135.0    -108.1   -25.8
H1-H8   scan links into splitter, table            62    -7.7 to  +11.1 to  -14.4 to  +0.5 to  -12.5 to
        and bank registers                               -3.9     +18.6     -25.2     +6.8     -20.1
H9-H24  16 single links and one D input            16    -3.3 to  +11.1 to  -14.4 to  faster   -12.5 to
                                                         -0.1     +23       -24.6              -20.1
======  =========================================  ====  =======  ========  ========  =======  ========

S1 to S6 are setup at SS (all in the splitter, ``u_splitter``, or reading the banks into it) and H1
to H24 hold at FF. Shift mode adds no group and changes no figure.

Setup loses 69 to 82% of its slack on the data path. On S1 five long nets carry 97 of its 114 ps:
``net2251`` (72.8 um, 47% of its capacitance coupled), ``net1432`` (69.2 um, 58%, fanout 18 on a
BUFx3), ``net2254`` (50.5 um on an INVx2 with a fanout of 10, 159 ps of slew), ``_15697_`` and
``_10987_``. On S2 ``net3469`` (46.7 um on M6, 3.01 of its 4.90 fF coupled to ``_15525_``) and
``net3470`` carry 38 of 53 ps. S3 to S6 lose most behind weak drivers: an AND5x1 on 44 um, the
launching SDFHx1 of S4 and S6 on 36.6 um (its slew goes from 138 to 199 ps), and INVx1 repeaters on
17 to 34 um for S5. Logic depth decides no group: the stages off the long nets add 8 to 22 ps. The
clock branches cost every setup group 22 to 26 ps, the launch branch 12 to 16 ps later and the
capture branch 9 to 13 ps earlier. On S2 the capture clock is already 18.9 ps early after the
pessimism removal, nominally, and 41.6 ps early under the estimate.

The hold misses are direct links, a QN to the next register's SI or through one cell, on wires of
under 13 um with slews under 30 ps. The estimate makes their data 0.5 to 6.8 ps faster and takes
the rest in the clock branches: the launch branch, 78 to 88 ps below the root, arrives 5 to 11 ps
earlier, and the capture branch, 91 to 103 ps below it, 5 to 11 ps later. The branches are gated
sub-trees on 160 to 193 um of M5 and M6 with 7 to 13 fF coupled each (H1 launches through
``g_quad[2].u_gate`` on ``_08324_``, 192.9 um, and captures through ``u_leader_gate``). Of their
coupling, 1.2 to 4.5 fF is to other clock nets and the rest is spread over many data nets.

Clock arrivals at the registers, nominal and under the estimate, in ps from the clock port:

=====  =============  =============  ===================================================
Group  Launch         Capture        Capture against launch, after the pessimism removal
=====  =============  =============  ===================================================
S1     353.9 / 384.1  314.7 / 284.4  -13.6 / -37.6
S2     359.6 / 391.1  315.1 / 287.5  -18.9 / -41.6
S4     363.9 / 398.0  304.4 / 276.8  -33.9 / -59.2
H1     192.6 / 170.3  230.7 / 251.9  +22 / +36
=====  =============  =============  ===================================================

The fixes follow from these figures:

- Setup (coupled data wire on S1 and S2, the cell's drive on S3 to S6): time the routed partition
  under the estimate itself and size the drivers of the coupled nets up or to a lower threshold
  voltage. A stronger driver's delay grows less with the coupled load. A rule of wider spacing does
  not serve: the long nets couple to many neighbours, the largest 0.3 to 1.4 fF of 4 to 11 fF, as
  the top's trunk did in layout run 73. Moving S2's capture clock later was not chosen, because the
  same gated branches feed the hold links below, which fail the other way.
- Hold (clock skew against the path, capture late): delay cells on the links under the estimate.
  Each link needs 4 to 13 ps more at FF, which one of the kit's HB delay cells gives. A rule on the
  eight long gated branches would take M5 and M6 tracks over the splitter for at most 4.5 fF each,
  and leave the skew of their depth.
- Port paths are left to the nominal repair. Their far ends are the top's registers, and the flat
  run judges them as boundary paths.

So the partition gains a stage after fill, ``5_4_coupling``. The open router extracts the filled
layout with every coupling capacitor (its SPEF equals sign-off's), and the stage reads it as the
estimate does, late at a factor of 2 and early at 0, with the port paths taken out. It repairs
setup at SS to a margin of 10 ps and then hold at FF to 3 ps, padding only the ends that miss, with
the HB delay cells allowed for that step alone, and routes the changed nets. The routed repair then
keeps the nominal margins in the flow's own extraction, 25 ps of setup (the flow reads the paths to
``scan_out`` 23 ps worse than sign-off) and 10 ps of hold (sign-off reads the input ports' hold up
to 1 ps worse than the flow). The partition's spare groups move 2 um inside the 25 um reach (see
"Spare cells").

The shares were stated from a trial on 1.3.1's routed partition (layout run 90), before the flow
took the stage:

=======================================  ===================  ========================  ===============
Budget                                   1.3.1                Trial, run 90             Limit
=======================================  ===================  ========================  ===============
Utilization without spares               56.45%               56.95%                    57.2%
Cells changed                            (none)               131 resized, 918 buffers  (none)
Power at TT on the workload              37.6 mW              about 37.7 mW             38.3 mW
SLVT share                               0.9%                 1.1%                      35%
Tracks used over the splitter, M2 to M6  16, 31, 33, 30, 27%  within 1 point            the free tracks
=======================================  ===================  ========================  ===============

The power figure is an estimate: about 0.1 uW a buffer, on links that switch with their register.
The buffers sit beside the registers on short wires, so the tracks over the splitter and over the
table (M5 12 to 14% and M6 27 to 29% used over its area) hardly move. The trial ended at +7.7 ps
of setup and +8.9 ps of hold under the estimate, on the partition's own register paths, once the
changed nets had been routed and extracted again.

In the flow (layout run 100) the stage sized 203 cells and added 195 delay cells. Padding only the
ends that miss matters here: by default the repair also keeps slack at ends that meet the margin,
and it strung 1,029 cells where 195 do (run 96). The partition then meets the estimate alone by
+8.3 ps of setup at SS and +2.1 ps of hold at FF, and in every copy of the flat run by +8.4 and
+2.1 ps, at 56.81% without the spares, 37.8 mW and 1.5% SLVT. Sign-off reads +46.3 ps of setup and
+10.3 ps of hold.

The boundary paths are half the top's. At SS the top times the copies by their views, which
carry the copies' own wires at nominal coupling, so it reads the paths through their pins better
than the flat estimate does, by 16.0 ps of setup on ``scan_in[2]`` into ``u_bank_group2`` (layout
run 104). At FF the nominal view read their hold up to 26 ps better than the flat run did on
release 1.5.1's top (``ecc_uncorrected[0]`` of ``u_bank_group1``, layout run 120), because the
estimate drops the copies' own coupling from early paths. The partition's flow therefore also
writes a view at FF under the estimate (``cst_bank_group_estimate_ff.lib``, from its routed layout
extracted with every coupling capacitor), which reads the boundary's hold on that top within 2.4
ps of the flat run, outputs and inputs alike. The top takes the same stage for the paths through
the partitions' pins alone, on that view at FF, at 26 ps of setup and 5 ps of hold: the
partition's margins with the setup gap on top, and 2 ps more of hold for the nets that the stage
reroutes. It then sizes its own late paths under the estimate without buffers. In layout run 106 this took 247 cells, and the boundary meets the estimate by
+17.4 ps of setup and +5.9 ps of hold with the credit.

The top's own paths
^^^^^^^^^^^^^^^^^^^

Release 1.4 leaves the estimate open on the top's own paths only: setup at SS by 42.0 ps on 21
endpoints, hold with the credit by 36.8 ps at SS on 409 endpoints and by 25.9 ps at FF on 1,377
(114.6 and 85.8 ps as timed). Release 1.5 cures them on release 1.4's partition, which stays byte
for byte as it is. Its figures are in the table at the end of this part.

Setup
"""""

Sixteen of 1.4's 21 failing setup endpoints are FIFO reads from
``g_strip[0].u_strip.g_group[3].u_fifo.read_pointer[0]`` to the ``stage_value`` registers of
strip 0. The other five run from ``sc0_rsp_ready`` and ``sc3_rsp_ready`` to read pointers and
``bank_rsp_credit[0]``. 1.3.1's worst path under the estimate was not a FIFO read, so ``make
census-setup-paths`` (``flow/cst_top/coupling_setup_paths.tcl``) times the same pins in both
releases' final databases, nominally and under the estimate, with the SS SPEF of each sign-off run.
On 1.4's worst path, in ps (nominal / estimate):

=================  ===============  ===============  ===============
Part               1.3.1            1.4              Change
=================  ===============  ===============  ===============
Slack              308.9 / 112.0    152.8 / -42.0    -156.1 / -154.0
Data path          729.0 / 890.5    872.4 / 1030.0   +143.4 / +139.5
Launch clock       350.7 / 382.3    400.2 / 443.7    +49.5 / +61.4
Capture clock      314.9 / 287.8    345.7 / 298.2    +30.8 / +10.4
=================  ===============  ===============  ===============

The estimate adds about the same delay to the data path in both releases (161.5 and 157.6 ps), so
the loss is already there on nominal wires. The cells sit in the same places, the repeaters cross
the band on M6 and M7 in both, and the nets of the path are 45 to 55% coupled in both. The loss
lies at the front of the path, which takes 207 ps from the read pointer to the far side of its
fanout buffers in 1.3.1 and 381 ps in 1.4:

=====================  ======================  ======================
Stage                  1.3.1                   1.4
=====================  ======================  ======================
Read pointer           SDFHx4 SLVT, 55.4 ps    SDFHx2 LVT, 87.9 ps
Inverter               (none)                  INVx1, 42.0 ps
Decode OR2             OR2x6, 37.7 ps          OR2x2, 76.7 ps
Fanout buffers         2 x BUFx12f, 44 loads   BUFx6f (50), BUFx4f (31)
=====================  ======================  ======================

Synthesis, which reads the partition's views, put an inverter after the register in 1.4 (the top
grew from 21,450 to 21,739 cells with the same RTL). The clock tree stage split the decode's 95 loads
into a BUFx6f and a BUFx4f. Global routing's repair set the register to SDFHx2. The repair under the
estimate, which sized without buffering, took the inverter from INVx3 to INVx1. The final stage's
routed repair took the decode from OR2x6 to OR2x2, since on nominal wires these paths had about 150
ps in hand.

Release 1.5 therefore sizes and buffers the top's own late paths under the estimate with 20 ps in
hand, and the routed repair of the final stage sizes no cell down. 1.4's five input paths were not
traced. In layout runs 109 and 111 the same paths missed for a cause of their own: a hold cell that
the final stage put on ``sc3_rsp_ready``'s net, ahead of the fanout that the stall registers and
the FIFO pointers' updates share. The repairs after routing now leave the nets of the four response
ready inputs, up to the gate behind each input buffer, free of hold cells, so hold is padded on the
stall branch.

Hold
""""

The credited slack of a hold path from an input is made up below the last clock pin that the
reference register and the capture register share: the reference's early arrival below that pin,
plus the data path's early delay, less the capture's late arrival below it, the hold time and the
8 ps uncertainty. ``make coupling-groups`` (``checks/coupling_groups.tcl``) reads each session as
``make coupling`` does, groups the failing ends by capture branch and lists both branches stage by
stage. On 1.4 the reference pin is ``g_strip[0].u_strip.g_group[1].u_fifo.g_entry[0].value[22]``
at SS and ``g_xbar[1].u_xbar.req_data[50]`` at FF, both under ``clkbuf_3_0_0_core_clk``, and the
groups are the ingress gates:

======  ======================================  ====  ==========  =======  =====  ======  ========
Corner  Capture branch                          Ends  Reference   Capture  Data   Hold    Credited
                                                      early       late     early  and
                                                                                  uncer-
                                                                                  tainty
======  ======================================  ====  ==========  =======  =====  ======  ========
SS      ``g_ingress[3].u_ingress.u_main_gate``  112   178.1       258.9    64.4   20.4    -36.8
SS      ``g_ingress[3].u_ingress.u_skid_gate``  93    178.1       259.8    60.6   13.5    -34.6
SS      ``g_ingress[2].u_ingress.u_skid_gate``  171   178.1       258.1    63.9   12.8    -28.8
SS      ``g_ingress[1]`` and ``g_ingress[0]``   25    135.5       185.6    58.2   11.5    -10.9
                                                                  to       to     to      to
                                                                  198.8    74.4   21.5    -2.8
FF      ``g_ingress[3].u_ingress.u_skid_gate``  190   115.1       163.9    38.6   15.7    -25.9
FF      ``g_ingress[3].u_ingress.u_main_gate``  166   115.1       167.8    42.7   15.2    -25.3
FF      ``g_ingress[2].u_ingress.u_skid_gate``  231   115.1       163.0    39.6   15.8    -24.1
FF      ``g_ingress[1]`` and ``g_ingress[0]``   391   85.2        114.8    35.4   14.3    -17.3
                                                                  to       to     to      to
                                                                  126.2    41.4   16.0    -9.0
======  ======================================  ====  ==========  =======  =====  ======  ========

Arrivals are below the last shared pin, ``clkbuf_2_0_0_core_clk`` for ports 2 and 3 and
``clkbuf_3_0_0_core_clk`` for ports 0 and 1, in ps, each group on its worst end. At FF, 194 ends of
``u_ownership.g_port[3].op_inverted`` miss by up to 22.4 ps as register paths from
``g_ingress[3]``: the two halves of the tree part at ``clkbuf_2_0_0_core_clk``, though the
registers lie a few microns apart. 78 such ends of port 0 miss by 10.5 ps, and 41 ``sc3_rsp_desc``
outputs by up to 6.3 ps.

On the worst end at SS two terms carry the miss. The request wire from the pin loses 59.6 of its
124.0 ps of early delay once its coupling is dropped (32.2 ps at FF). Below the shared pin the
capture's late branch and the reference's early branch part by 80.8 ps, against 39.4 ps on nominal
wires: the four trunk stages below the split add 32.7 ps under the estimate, and the ingress gate
and the leaf buffer after it carry 29.0 ps already on nominal wires (an ICGx8DC in LVT whose BUFx8
leaves drive 33 to 39 registers).

A change at or above a group's last shared pin moves only the as-timed figure: the early and late
arrivals at that pin enter the timed slack on both sides and the credit takes them out again. On
the worst group at SS the timed slack is 125.1 + 178.1 + 64.4 - (202.9 + 258.9) - 20.4 = -114.6
ps, and the credited slack keeps the terms below the pin, -36.8 ps. A change that splits the
capture's clock path from the reference's higher up loses credit. If ``clkbuf_3_0_0_core_clk`` were
split into one buffer for the reference's branch and one for the ingress registers of ports 0 and
1, their shared pin would become ``clkbuf_2_0_0_core_clk``, and ``g_ingress[1]``'s main gate would
fall from -10.9 to -32.9 ps at SS. The reference pin moves the same way, since the constraints
choose it in each session as the register nearest the mean arrival.

From 1.3.1 to 1.4 the spread at ``clkbuf_2_0_0_core_clk`` grew from 43.1 to 77.7 ps at SS. That
explains 34.6 of the 49.5 ps by which the worst slack fell as timed (-65.1 to -114.6 ps), and none of
the credited fall of 14.8 ps (-22.0 to -36.8 ps), which lies below the pin, in the capture's late
branch (18.0 ps).

The clock fix
"""""""""""""

The request entry is clocked one trunk stage early. Each of its twelve clock gates (the main and
skid gates of the four ingress registers, and the four port gates of the ownership stage) gets a
buffer of the trunk's size right ahead of it, fed from the net above the trunk buffer that fed its
old leaf buffer, and the gates and the leaf buffers behind them take SLVT (97 cells). The ingress
and ownership gates move together, because the ownership stage captures the ingress registers
through the other half of the tree. The copies and the crossbar keep their clock branches.
The first try hung the gates on the net above their leaf buffer without a buffer of their own
(layout run 108): the gate then saw the slow edge of a net of six to eight loads, lost 20.8 ps at
SS, and the miss did not move.

Its shares of the budgets, as estimated for the fix and as measured on run 112:

===========================  ==========================  ==========================
Budget                       Share                       Measured
===========================  ==========================  ==========================
Buffers (1,254 left)         none; 7 clock buffers       the placed stages padded
                             outside the cap             1,136 hold cells by global
                                                         routing, against 1,919
Top's own power (0.5 mW)     about 0.05 mW of SLVT       with the repair, 16.1 mW
                             leakage and 7 buffers       against 16.0 mW
Tracks at the band's cuts    none: short clock wires     no clock wire crosses a
                             beside the gates            cut anew
Copies' clock pins           a few ps, from the load     2 to 4 ps later at SS,
                             on the four nets above      2 to 3.5 ps at FF
===========================  ==========================  ==========================

The fix moves the worst credited hold of the first repair's starting layout from -36.8 to -16.8 ps
at SS, and leaves FF at -27.0 ps: on this layout the reference pin at FF sits in the other half of
the tree (``g_strip[1].u_strip.g_group[1].u_fifo.g_entry[0].value[86]``). The rest is padded.

The repair
""""""""""

The top's repair under the estimate (``flow/cst_top/coupling_repair.tcl``) runs in three passes,
``5_4_coupling`` from the filled layout, ``5_5_coupling`` from the first pass's and
``5_6_coupling`` from the second's, each on a fresh extraction. A pass first runs the estimate's own sessions at SS and at FF on its starting
layout, exactly as ``make coupling`` does, one corner each with the constraints read on nominal
wires. The repair session reads the flow's constraints on nominal wires, then the estimate's wires,
and takes every core-clock input's delays from those sessions: the late delay from the SS session's
reference pin, the early one from the FF session's with the least credit of the input's paths in it
(``flow/cst_top/coupling_credit.tcl``). It stops on a delay that it cannot read. One delay serves
both corners, so the SS credit is brought to the FF pin, and the smaller of the two stands: the
repair reads FF exactly and SS on the safe side, by the difference of the two corners' credits.
``make coupling-reading`` shows it on release 1.4's top: the worst path at FF reads the check's
-25.9 ps in the repair's session, and the worst path at SS (``sc3_req_hdr[23]`` to
``g_ingress[3].u_ingress.main_flit[239]``) reads -59.9 ps there and the check's -36.8 ps in a
session of the slow corner alone. Sessions of one corner each did meet the estimate (run 110), but
their FF session padded hold blind to setup at SS, and the SS session then bought 1,326 setup
buffers, over the cap.

A pass repairs the paths through the partitions' pins first, with the top's own paths set aside, at
26 ps of setup and 5 ps of hold, then sizes and buffers the top's own late paths at 20 ps, and
pads their hold misses with the credit at 2 ps. Where the hold repair leaves an end short, the pass
puts a small buffer (BUFx2) at the end's pin, up to three, and takes one back that leaves the pin
under 5 ps of setup under the estimate. The hold repair gave up on the request inputs of
``g_ingress[3]`` in layout run 121, 7.7 ps short, where setup under the estimate stood at 19 ps,
under the repair's margin. The second pass first pads hold on nominal wires to the final stage's
17 ps. The repair times the nets that it changes on its own estimates, which leave out the coupling
that the estimate drops from early paths, so the first pass leaves some 40 to 55 ends for the
second (runs 111 and 112), and the second a few for the third: routing the second pass's changes
took 6 ps from ``scan_out[4]`` in run 120.

Results
"""""""

The estimate on releases 1.4 (run 106) and 1.5 (run 112), in ps, hold from the inputs as timed and
with the credit, failing endpoints in brackets:

==============================  ======================  ======================
Figure                          1.4                     1.5
==============================  ======================  ======================
Top's own, setup at SS          -42.0 (21)              +21.3
Top's own, hold at SS           -114.6 / -36.8 (409)    -73.6 / +17.9
Top's own, hold at FF           -85.8 / -25.9 (1,377)   -61.8 / +2.1
Flat, top only, hold at FF      -85.8 / -25.9 (1,377)   -61.8 / +2.1
Flat, boundary, setup at SS     +17.4                   above +20
Flat, boundary, hold at FF      -10.1 / +5.9            -12.3 / +6.3
Flat, inside one copy           +8.4 / +2.1             +8.4 / +2.1
Buffers (cap 8,210)             6,956                   8,120
Top's own power (cap 16.5 mW)   16.0 mW                 16.1 mW
==============================  ======================  ======================

Each session in shift mode gives the same figures. Together the two fixes take 1,164 of the 1,254
buffers that 1.4 left under the cap and 0.1 of the 0.5 mW of the top's own power. The buffers by
kind are 3,712 repeaters, 918
electrical repair, 59 setup repair and 3,431 hold, against 3,989, 577, 48 and 2,342 in 1.4: the
placed stages pad 783 fewer hold cells, and the stages after routing add 2,295, against 423 in
1.4.
The bus plan's census gives the families' worst slews at 163 to 194 ps, against 150 to 188 ps in
1.4, and the request data's worst slack at 227.6 ps, against 236.4 ps.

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
register read with the model. It starts every run from random register contents. Each run is chosen
by its plusarg. ``make sim`` runs them all in Verilator and ``make sim-four-state`` in the four-state
simulator.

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
     - One RETURN from every port to every bank group, each with every other port and bank group
       idle, which the run checks. Prints the 4 x 4 table as reStructuredText and
       ``FIGURE return_latency_max`` (24 allowed). The last result is in "Return latency from every
       port to every bank group".
   * - ``+test=random`` (``+seed=1``, ``+seed=2``)
     - Random operations on all ports, back-pressure on ``rsp_ready``, gaps on ``req_valid`` and
       register reads in the background.
   * - ``+test=errors``
     - Full and empty stacks, depth limits, both causes in one CALL and in one RETURN, single and
       double ECC errors injected into every bank group and both queues with the counts read back,
       ECC_INJECT writes that arm nothing, unused addresses, and AHB-Lite transfers with each
       address phase in the previous data phase. A double queue error must deliver exactly one
       descriptor, with bits 1:0 inverted.
   * - ``+test=resets``
     - Each reset alone in mid-traffic and both together, at the minimum lengths, in each cycle of
       a register write and read, with a held ingress flit and queued descriptors, and with
       operations and register accesses from the first cycle after each reset ends. A fabric reset
       whose master drives IDLE and zero write data from the fall of ``hresetn`` is swept in
       quarter ``hclk`` cycles through the data phase of a write that follows another one, with
       ``core_clk`` at 1,111, 2,107 and 4,001 ps and ``hclk`` at 9,001 ps.
   * - ``+test=ownership``
     - CLAIMs of one free slot from several ports in one cycle, every refusal, operations to a
       releasing slot, and CLAIMs from every other port in every cycle after a RELEASE that follows
       a 32-group RETURN.
   * - ``+test=split``
     - Back-to-back RETURNs to one bank group with 2, 8, 9 and 32 groups, hold RETURNs with 8
       hitting groups back to back, and the cycles per operation of back-to-back 8-group RETURNs
       (8 required).
   * - ``+test=reconverge``
     - A hold RETURN and then a RETURN with hold clear on one slot, with the shared continuation in
       every group position, more continuations than the table holds, and one continuation in the
       last or second-to-last group of an 8-group RETURN and the first group of the next, whose
       descriptors must leave back to back.
   * - ``+test=stalls``
     - Four ports contending for each bank group with RETURNs and with CALLs that pause between
       beats, one port, both ports of a side and all four ports stalling in every phase of
       multi-group RETURNs, four bank groups returning to one port with ``rsp_ready`` toggling,
       the return to full rate after a short stall under full load, and 48 refused operations to
       one bank group while their port is stalled.
   * - ``+test=overwrite``
     - Push, pop and push again at every level of every lane, reconvergence entries freed and
       allocated again, and queue words written with complementary values.
   * - ``+test=ecc``
     - Each of bits 0 to 63 in turn inverted in every word of every bank after all 1,024 frames of
       each bank group are pushed, and three pairs of bits, so that every decoder column of every
       bank corrects a single error. The corrected counts pass 0x2000 and then 0xffff, where they
       must saturate. Needs the bank backdoor, so the sign-off command's main bench leaves it out.

In every run the sub-core ports must be quiet while the core logic is in reset. ``scN_req_ready``
and ``scN_rsp_valid`` must be low from the third ``core_clk`` edge after ``core_rst_n`` falls until
the third edge after it rises, where ``scN_req_ready`` must be high again. An unknown value counts
as high.

Probes inside the design
~~~~~~~~~~~~~~~~~~~~~~~~

Two checks need to see inside the design. The sign-off command refuses a bench that reaches inside
the design, so these probes are built only when you define ``CST_TB_BANKS`` and
``CST_TB_PARTITION``, which ``make sim`` and ``make sim-four-state`` do. The two probes are these:

* ``CST_TB_BANKS`` binds a backdoor into every ``fakeram_256x64``. Between clock edges it inverts
  chosen bits of every word of all 16 banks, and the reference model inverts the same bits of every
  frame that it holds. The ``+test=ecc`` run fails unless all 16 banks answer.
* ``CST_TB_PARTITION`` binds a monitor to the pins of every ``cst_bank_group``. From the clearing
  edge of a core reset (the second edge at which the partition's ``rst_n`` is low) every output
  must be 0 until the reset has ended and a request flit has arrived, and ``rsp_port``,
  ``rsp_desc`` and ``release_slot`` must stay 0 until the first descriptor. Every run then fails
  unless all four partitions are watched. "Interface of tipperary-cst" gives no reset value for
  the partition's outputs, so this check follows the RTL's reset, which clears them.

For the sign-off command the probes must run as an extra bench of each configuration, built with
the defines and running ``+test=ecc`` (and ``+test=resets`` for the partition). Such a bench counts
for coverage and mutants on the RTL, not for the netlist runs or a release. Both configurations in
``signoff/`` name it, so a run with ``--release`` counts the main bench alone, and the sign-off
figures below give both.

Results
~~~~~~~

The 12 runs of ``make sim`` pass on the RTL at commit 75a6c24. Together they took 7 to 10 s in Verilator after a
64 s build (``make sim``), depending on the load of the machine, and 18.7 s in the four-state
simulator (``make sim-four-state``). ``+test=ecc`` alone takes 2.3 s, since it runs 37,000 cycles to carry
the counts past 0xffff. The partition's last whole sign-off run passed the main bench on its
synthesized and final netlists, before the changes of this section. The netlist runs were not
repeated since.

The sign-off command's ``bench``, ``coverage`` and ``mutants`` checks gave these figures. The
first column is the run before this work (the testbench at commit 8ff4bec), the second the
configurations as committed at 75a6c24, and the third the same with the extra bench of the probes
(a configuration outside the repository that includes the committed one).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before
     - Main bench
     - With the probes
   * - Partition lines, branches
     - 538 of 538, 176 of 176
     - 538 of 538, 176 of 176
     - 538 of 538, 176 of 176
   * - Partition mutants, control mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Top lines, branches
     - 994 of 998, 359 of 363
     - 996 of 998, 360 of 363
     - 998 of 998, 363 of 363
   * - Top mutants, control mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20

The survivors of the main bench are these, each caught by the probes:

* In the partition, the output stage's ``rsp_desc``, ``rsp_port`` and ``release_slot`` without
  their reset. At the top the receive FIFO writes an entry before it reads it, so the stale value
  never shows, and the partition pin monitor catches it in ``+test=resets``.
* The frame decoder's column of bit 47 in one bank, with one bit of the compared column inverted.
  An injection through ECC_INJECT inverts only codeword bits 0 and 1, so only the backdoor reaches
  the other columns (``+test=ecc``).
* Bit 13 of the register read data, which only a count of 8,192 or more sets. The backdoor makes
  1,024 corrected frames a round in each bank group, so ``+test=ecc`` reads a count past 0x2000
  after eight rounds.

The top's two uncovered lines in the main bench are the saturation of an ECC count, which only
``+test=ecc`` reaches. The sign-off command's mutant harness writes a part-select at a variable
offset (``x[4*q +: 4] = ...``) back out with a negative base, which Verilator evaluates at offset
0, so the partition's RTL writes the failed lanes of a CALL through a decoded quad loop instead,
proved equal to the previous RTL at all 990 points (a fault of the harness, not of the design).

Release 1.1 changed the top's RTL (see Size, Area recovery). At commit 31ae866 the 12 runs pass in
both simulators. The sign-off command's main bench alone then covers 988 of 990 of the top's lines
and 358 of 361 branches and catches 28 of 30 mutants and 20 of 20 control mutants, with the same two
survivors. The extra benches and the partition's checks were not run again.

Release 1.2.1 added RECONV_CTRL to the top through patches of the RTL and the testbench, applied
to a copy, and release 1.3 took both patches into ``rtl/`` and ``tb/`` unchanged. The testbench patch only adds: the
reference model's handling of the register, and ``+test=hold_off``. That run checks through the
ports that a RETURN with hold under HOLD_OFF resumes its own lanes and leaves the table unchanged,
that an entry parked before the write still resumes on a hit, that RETURNs on all four ports taken
after the write has ended see the new value and RETURNs sent before its address phase on an idle
unit see the old one, that the register reads back, that the neighbouring addresses stay unused,
and that behaviour is restored once HOLD_OFF is cleared. The 13 runs of ``make eco-sim`` pass on
the patched copy (they are the 13 runs of ``make sim`` from release 1.3 on), and
``+test=hold_off`` fails on the unpatched RTL. Eleven deliberately broken
copies of the new logic (lost reset, partial decodes, lost read-back, the mask on one port only,
the slave's decode missing or wrong, the wrong data bit, a write on reads), made outside the
repository, each fail it. The sign-off command's main bench of ``cst_top_eco`` catches 28 of 30
mutants of the patched top, with the two survivors above, and no mutant of that draw falls in the
new logic. A second draw of the mutants (``--seed 2``) caught 24 of 30, and "Mutant draws beyond the
default" below names its survivors.

Verilator 5.046 also dropped the uncorrectable lanes from the reference model's test for a
RETURN's error descriptor when no lane of the RETURN was empty, so such a RETURN was predicted
without its error descriptor. The four-state simulator predicted it. No run before ``+test=ecc``
had such a RETURN, and the model now packs those lanes after its pop loop.

Mutant draws beyond the default
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command draws its mutants from the text of each expression, and ``--seed`` gives
another draw. Two more draws (``--seed 2`` and ``--seed 3``) and the default draw were run on the
top with ``--only mutants`` and 4 jobs, on the release 1.3 sources, which hold the RTL and testbench
of release 1.2.1. The default draw catches 30 of 30 mutants and 20 of 20 control mutants (28 and 20
with the main bench alone) in 5 minutes. The second draw catches 24 of 30 and 18 of 20 in 8 minutes,
which fails the bar of 26. The third catches 28 of 30 and 18 of 20 in 7 minutes (27 and 17 with the
main bench alone). The table gives every mutant of the two extra draws that the main bench misses,
and none of them is in the default draw. The reasons come from the RTL and the testbench. Where a
reason is an equivalence, it was found by reading the RTL and was not proved. The event counts come
from the 12 runs repeated on the unchanged RTL with monitors bound in from outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 8 20 32 40

   * - Draw
     - File and line
     - Mutation
     - Why the main bench misses it
   * - 2
     - ``cst_bg_splitter.sv:284``
     - In bank group 2, ``error_go`` loses its ``head_valid & head_return`` term.
     - Equivalent. ``error_pending`` is set only while the order queue's head is a RETURN, and
       that RETURN stays at the head until ``error_go`` clears the flag. The term is therefore 1
       whenever the flag is. The proof was left undecided. No run had the flag set without a
       RETURN at the head.
   * - 2
     - ``cst_bg_op_control.sv:254``
     - In bank group 3, ``inject_blocked`` is never set. A CALL header that reaches the bank group
       in the 5 cycles after an injection, while the cleared type of ECC_INJECT is still on its way
       back, takes a second injection.
     - No run sends such a CALL. Each injection in ``+test=errors`` and ``+test=resets`` is
       followed by a RETURN or by a drain before the next CALL to that bank group, and no run had a
       CALL header arrive while the block was set.
   * - 2
     - ``cst_bg_reconv_table.sv:124``
     - In bank group 2, the reconvergence register file is read in every cycle instead of only for
       a group that hits.
     - Equivalent. The read data is used only in the cycle after a hitting group, and the RTL reads
       the same address in that case anyway. The proof and the rule for unused RAM reads left it
       undecided.
   * - 2
     - ``cst_bank_group.sv:150``
     - In bank group 0, the reset input of the clock gate of one reconvergence tag (slot 0, entry
       0) is held low, so the gate stays closed during reset.
     - Equivalent. The tag register has no reset and is compared only while its valid bit is set.
       Reset clears that bit, and an allocation loads the tag at the edge that sets it.
   * - 2
     - ``cst_sync.sv:13``
     - The output of the fabric reset synchronizer is stuck at 1, so ``hresetn`` never resets the
       AHB-Lite slave.
     - The check runs mutants from an all-ones start, and the start-up core reset then returns the
       slave to idle. In ``+test=resets`` a fabric reset meets a transfer in progress, which the
       mutant completes instead of abandoning. The testbench abandons its own side of the transfer,
       accepts the old or the new value of a write, ignores an abandoned read and does not check
       that ``ahb_hreadyout`` is high with OKAY during the reset ("Interface of tipperary-cst",
       Fabric reset). From an all-zero start the same run fails at once, because
       ``ahb_hreadyout`` starts low and nothing resets it.
   * - 2
     - ``cst_rf_32x46.sv:14``
     - In bank group 0, the write enable pin of the reconvergence register file is stuck at 1, so
       the last written word is written again in every cycle.
     - Equivalent. The write address and word registers change only with a real write, so each
       extra write stores what the entry already holds. After a reset they name an entry whose tag
       is invalid, and an allocation writes that entry before it is read.
   * - 2, control
     - ``cst_bg_op_control.sv:286``
     - In bank group 3, bit 1 of ``read_quad`` is cleared while a RETURN's reads wait, so reads
       that stall at quad 3 for a busy frame buffer go back to quad 1.
     - Quads 1 and 2 are read again into the landing registers with the same frames, because the
       bank group takes no operation until the reads pass quad 4. Only the timing of a RETURN that
       waits behind another changes, by up to 2 cycles, and the 24-cycle bound does not apply to
       it ("Interface of tipperary-cst", CALL and RETURN on one bank group). Bank group 3 stalls
       at quad 3 in six runs (594 cycles in ``+test=random +seed=2``), none of them with an ECC
       error that a repeated read would count twice. ``+test=split`` measures its back-to-back
       rate on bank group 1.
   * - 2, control
     - ``cst_rsp_strip.sv:168``
     - In the west strip, the round-robin pointer of port 1 stores the granted bank group with bit
       1 inverted.
     - The arbiter still takes a waiting FIFO head, so only the order of descriptors from
       different bank groups changes. That order is free ("Interface of tipperary-cst", Order), and
       the reference model accepts every order. Port 1 had two or more heads waiting at 411 takes
       in four runs.
   * - 3
     - ``cst_ownership.sv:158``
     - A RELEASE of slot 4 from port 3 does not mark the slot releasing.
     - It shows only when another header for slot 4 is checked before the RELEASED descriptor
       leaves. The runs that race operations against a RELEASE use other ports and slots, and the
       random generators send nothing to a releasing slot. Port 3 released slot 4 three times, in
       ``+test=random +seed=2`` and ``+test=resets``, with no header for slot 4 checked in
       between.
   * - 3
     - ``cst_reg_core.sv:173``
     - The uncorrectable count of bank group 1 never takes its saturating branch and wraps past
       0xffff.
     - It needs 65,532 uncorrectable frames. The main runs reach 1, and ``+test=ecc`` carries only
       the corrected counts to the top (its uncorrectable counts reach 128), so neither bench
       catches it.
   * - 3
     - ``cst_secded54_dec.sv:41``
     - In bank 1 of bank group 1, the decoder compares the syndrome with 0x21 instead of 0x25 for
       data bit 7, so a single error in that bit is not corrected.
     - ECC_INJECT inverts only codeword bits 0 and 1, so no main run has an error in bit 7.
       ``+test=ecc`` catches it.
   * - 3, control
     - ``cst_bg_order_queue.sv:71``
     - In bank group 3, order entry 1 takes the uncorrectable lanes marked for entry 0, and the
       marks for entry 1 are lost.
     - The only RETURN with an uncorrectable lane on bank group 3 in the main runs (in
       ``+test=errors``) had order entry 0 and was alone in the queue. Its ERROR is right, and
       entry 1 is written again before it is used. ``+test=ecc`` catches it.
   * - 3, control
     - ``cst_bg_reconv_table.sv:120``
     - In bank group 3, ``resume_hit`` loses its ``item_valid & item_group`` term. An ERROR, a
       token or the stale item of an idle cycle without hold would then free a parked entry of its
       slot with the same depth and PC.
     - No run had such a match. ERRORs and tokens carry depth 0 and a lane mask or 0 as PC, which
       no parked continuation had, and a stale resuming group has already freed its entry.
   * - 3, control
     - ``cst_rsp_strip.sv:166``
     - In the east strip, bit 1 of the round-robin pointer of port 2 is inverted in every cycle
       outside reset.
     - As for the strip mutant of the second draw, only the free order of descriptors from
       different bank groups changes. Port 2 had two or more heads waiting at 216 takes in four
       runs.

Better tests for these mutants follow in a later change, and the design is not changed to remove a
mutant.

Murphi models
~~~~~~~~~~~~~

Two Murphi models, run by ``make model``, check the protocol and the bank group pipeline for
ownership, data, order and freedom from deadlock. Each must finish within five minutes, so each is
cut down:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Model
     - Contents, and what it leaves out
   * - Messages and ownership (``model/cst_protocol.m``)
     - Two ports of the west side and one bank group of two wave slots, with the ownership table,
       both credit loops, the receive slots, the queue and its bypass and drain rules. A message
       that a state does not expect is an error. A CALL is a header flit and one beat. Lane masks
       and frames are left out, so the bank group chooses freely whether a CALL fails, whether a
       RETURN gives a group, an error or both, and whether a group parks. The ownership check is
       made as the sub-core sends a header, since the skid buffer only retimes the flits. The
       splitter sends straight to the response crossbar, and the FIFOs keep two places instead of
       four or more.
   * - Bank group pipeline (``model/cst_bank_group.m``)
     - The stack pointers, frame buffers, landing quads, table and output FIFO cycle by cycle, with
       the design's credit thresholds and three landing quads. The wave is cut to four quads with
       one lane in quad 0 and one in quad 3, and quads 1 and 2 are still read, so the reads keep
       their timing with two frames in play. A stack holds one frame, a slot has one reconvergence
       entry, return PC and depth form one key of two values, and a frame's record index is its
       lane number. The banks are not held (a decoded frame takes any value). Both ports sit on one
       side with two response credits, and there is no depth limit or ECC injection. RELEASE,
       refused operations and a RETURN of lane 1 alone are left out.

Both pass. Their last run (``make model`` at commit 75a6c24, model files as of commit f823f0f, on 2
threads each) found no error in 11,818,698 states in 159 s for the message model and 5,625,390
states in 209 s for the pipeline model. Release 1.1 changed the queue read, and the message model,
run again alone at commit 31ae866, found no error in 6,823,058 states in 93 s.

The models' writer checked that each model fails on deliberately broken copies of the design.
The testbench reaches all but one of those situations, and a run checks each of them:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Broken copy
     - Model
     - Run and the check that fails on it
   * - A slot is freed when its RELEASE is checked
     - messages
     - ``+test=ownership``, CLAIMs from every other port in every cycle after a RELEASE behind a
       32-group hold RETURN. The new owner's first RETURN must find empty stacks and no parked
       lanes, the RELEASED descriptor must follow the RETURN's groups, and a slot claimed twice in
       one release fails.
   * - A descriptor bypasses a non-empty queue
     - messages
     - ``+test=stalls``, stalls in every phase of multi-group RETURNs. Each port's descriptors of
       one bank group must arrive in operation order, and a descriptor that passes a queued one of
       its bank group breaks it.
   * - The operation credit returns without room
     - messages
     - ``+test=stalls``, 48 refused operations to bank group 1 while port 0 is stalled. The port
       must stop taking headers during the stall (33 were taken, 34 while the strips had read
       buffers), and all 48 descriptors must arrive in order afterwards.
   * - The beats of a refused CALL are forwarded
     - messages
     - Model only. ``+test=ownership`` and ``+test=random`` send refused CALLs with beats, but the
       partition ignores a flit without ``req_first`` while no CALL is in progress, and the lock
       keeps such a beat out of another port's CALL, so a forwarded beat changes nothing at the
       ports.
   * - The crossbar does not hold a CALL's port
     - messages
     - ``+test=stalls``, CALLs from four ports to each bank group at once with idle cycles between
       beats (967 cycles in which a CALL paused while another port offered a flit for its bank
       group). Every frame must come back as pushed in the RETURNs that follow.
   * - A RETURN overwrites a frame buffer that is still being split
     - pipeline
     - ``+test=split``, back-to-back RETURNs whose first has 9 or 32 groups. Every group of both
       RETURNs must match the model.
   * - The table's read misses the last or the previous write
     - pipeline
     - ``+test=reconverge``, one continuation in group 8 or 7 of a hold RETURN and group 1 of the
       next RETURN, whose descriptors must leave back to back. The second one's merged mask must
       hold the lanes that the first added.
   * - Reads go on while the frame buffer is busy
     - pipeline
     - ``+test=split``, as for the overwritten buffer. The second RETURN's reads must wait at quad
       3, and its frames must come back as pushed.
   * - A tag is written a cycle late
     - pipeline
     - ``+test=reconverge``, the same pair with hold clear first. The second RETURN's first group
       must miss the entry that the group before it freed, and park its own lanes alone.

Short scripts of the project cover a scan shift simulation through every chain, a four-state
simulation in which no control output is unknown after reset, flat timing across both levels, and
the floorplan targets (utilization, pin sides, macro orientation, chains and routing layers).

Open points
-----------

* The main bench alone leaves three mutants alive, which a release run counts (``signoff run
  --release``). The probes catch each of them, but they reach inside the design, and a release
  counts only the main bench:

  * ``rtl/cst_bg_output.sv`` line 133, the reset of the partition's output register. Its value
    shows at the partition's pins only, because ``rsp_valid`` is low until the first descriptor
    and the top's receive FIFO writes an entry before it reads it.
  * ``rtl/cst_secded54_dec.sv`` line 41, a constant of the frame decoder's column of bit 47. An
    injection through ECC_INJECT inverts only codeword bits 0 and 1, so no port reaches the other
    columns.
  * ``rtl/cst_reg_core.sv`` line 243, bit 13 of the register read data. Only a count of 8,192 or
    more sets it, and the main bench's injections make far fewer.

* The testbench does not reach the windows in which the reference model and the RTL differ. The
  model takes operations in the order in which the ports accept them, and the RTL checks ownership
  in the order in which headers reach the ownership stage, which back-pressure can change. For a
  slot whose CLAIM or RELEASE is still in flight the model accepts either outcome (99 operations in
  ``+test=ownership``, none in the random runs). The model also applies a register write when its
  transfer ends, while the request crossbar samples the depth limit a few cycles after the port
  takes the header, and no run places a write in that window.
* The top's share of each boundary path moves from one layout to the next, because its repair
  reads the partition's timing views and not the budgets. The minimum output budget of -45 ps
  left 2.2 ps in layout run 32, where release 1.0's tops needed 13.4 to 42.8 ps, and the release
  run of 1.1 needed 31.1 ps. Release 1.1 fences the top's registers at each pin field and widens the
  release report's budget ("Partition port budgets", Minimum delays and Release 1.1).
