Interface of tipperary-cst
==========================

tipperary-cst keeps the ray-tracing call stacks of one shader core. Four sub-cores send call and
return operations for 32-lane waves, and the unit answers with 96-bit sub-wave descriptors. This
document gives everything that you can observe at the ports and registers of ``cst_top``, and the
port contract of the bank group partition ``cst_bank_group``. The testbench and the reference
model are written from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 900 MHz. Every port except AHB-Lite is sampled on its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks at the pin.
   * - ``hclk``
     - in
     - Fabric clock, 450 MHz, asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous at the pin.

Each reset passes through a synchronizer in its own domain, and ``core_rst_n`` is also
synchronized into the ``hclk`` domain. The minimum lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 8 ``hclk`` cycles, both clocks running
   * - ``hresetn``
     - 8 ``hclk`` cycles, ``hclk`` running

A core reset clears the stack pointers, the ownership table, the reconvergence tags, the response
queues and every pipeline, and sets the depth limits to 255. Frame contents in the banks are not
cleared, but every stack is empty afterwards. No port accepts a transfer while the core logic is in
reset.

Each synchronizer has two stages. Its output changes on the second rising edge of its clock after
the pin changes, and the registers act on it at the third. When the pin changes close to an edge,
this can happen one edge later. Edges below are counted from the first rising edge after the pin
changes, without that extra edge. The core reset reaches the ``hclk`` domain through the core
domain's synchronizer, so the register slave sees the core enter reset only after the core logic
has, and leave it only after the core logic has left.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - After ``core_rst_n`` falls
     - After ``core_rst_n`` rises
   * - ``scN_req_ready``
     - Low from the 3rd ``core_clk`` edge
     - High from the 3rd ``core_clk`` edge. A flit that is already offered is
       taken at the first edge at which ready is high, as in normal operation.
   * - ``scN_rsp_valid``
     - Low from the 3rd ``core_clk`` edge
     - Low until the first descriptor of a new operation
   * - AHB-Lite, register address
     - ERROR for every address phase once the core logic is in reset. A transfer that is waiting
       for its handshake when the reset arrives ends with OKAY or ERROR.
     - ERROR for about 2 ``core_clk`` cycles plus 3 ``hclk`` cycles, then OKAY. A transfer near
       the end of this window may end with either.
   * - AHB-Lite, other addresses
     - OKAY in one cycle, as always
     - OKAY in one cycle, as always

A fabric reset alone clears only the AHB-Lite slave. The depth limits, the ECC counts and all core
state keep their values. A register handshake that is in flight when ``hresetn`` asserts still
completes on the core side with its full address, data and direction, or does not happen at all.
While ``hresetn`` is low the master drives IDLE, as AHB-Lite requires. From the first ``hclk`` edge
after ``hresetn`` rises, the slave takes every address phase. One that arrives while its own
synchronized reset is still asserted is held with ``ahb_hreadyout`` low and answered once that reset
has ended, so no transfer in the first cycles after the reset is lost. The first register access
after a fabric reset can also wait until the core side has dropped the acknowledge of an abandoned
handshake.

Sub-core ports
--------------

Each sub-core N (0 to 3) has one request port and one response port. Sub-cores 0 and 1 sit on the
west edge, 2 and 3 on the east edge. Both ports use valid/ready: a transfer happens on a rising
edge of ``core_clk`` where valid and ready are both high.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scN_req_valid``
     - in
     - 1
     - A request flit is offered.
   * - ``scN_req_ready``
     - out
     - 1
     - The unit takes the flit.
   * - ``scN_req_hdr``
     - in
     - 39
     - Operation header, read on the first flit of an operation.
   * - ``scN_req_data``
     - in
     - 256
     - One beat of four lanes' frames, read on every flit of a CALL.
   * - ``scN_rsp_valid``
     - out
     - 1
     - A descriptor is offered.
   * - ``scN_rsp_ready``
     - in
     - 1
     - The sub-core takes the descriptor.
   * - ``scN_rsp_desc``
     - out
     - 96
     - Sub-wave descriptor.

Once ``scN_req_valid`` or ``scN_rsp_valid`` is high, it stays high with stable data until the
transfer. A sub-core must never make ``scN_rsp_ready`` wait for ``scN_req_ready``, because the unit
can hold ``scN_req_ready`` low until its responses drain.

Operation header
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - opcode
     - 0 CLAIM, 1 RELEASE, 2 CALL, 3 RETURN
   * - 2
     - hold
     - RETURN only: park the returned lanes in the reconvergence table
   * - 6:3
     - slot
     - Wave slot 0 to 15. Bank group = slot[1:0], local slot = slot[3:2].
   * - 38:7
     - lane mask
     - Active lanes, bit i for lane i

A CALL takes exactly 8 flits, and flit q carries quad q (lanes 4q to 4q+3). The header is read on
flit 0 only. Every other operation takes one flit, and its data is ignored. Flits of one
operation may have idle cycles between them.

Frames
~~~~~~

Beat bits 64i+63 to 64i hold lane 4q+i of quad q.

.. list-table::
   :header-rows: 1

   * - Bits of a lane
     - Field
   * - 31:0
     - return PC
   * - 45:32
     - shader record index
   * - 53:46
     - recursion depth
   * - 63:54
     - reserved, dropped at the port register

Each lane has a stack of 8 frames per wave slot. The position of a frame on its stack is called its
level (0 to 7), to keep it apart from the recursion depth. A CALL always sends all 8 beats, and
frames of inactive lanes are ignored.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:0
     - mask
     - Lanes of the sub-wave, or of the first error cause
   * - 63:32
     - pc
     - Target PC, or the lanes of the second error cause
   * - 77:64
     - record
     - Shader record index
   * - 85:78
     - depth
     - Recursion depth
   * - 89:86
     - slot
     - Wave slot of the operation
   * - 92:90
     - kind
     - 0 CLAIMED, 1 RELEASED, 2 RESUME, 3 PARKED, 4 ERROR
   * - 95:93
     - cause
     - ERROR only, else 0: 1 NOT_OWNER, 2 OWNED, 3 RELEASING, 4 CALL, 5 RETURN

Every descriptor carries the slot of its operation. The other fields depend on the kind:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 13 13 12

   * - Kind
     - mask
     - pc
     - record
     - depth
     - cause
   * - CLAIMED, RELEASED
     - 0
     - 0
     - 0
     - 0
     - 0
   * - RESUME, PARKED
     - lanes, see Grouping and reconvergence
     - the group's return PC
     - see Grouping and reconvergence
     - the group's depth
     - 0
   * - ERROR, refused
     - the header's lane mask
     - 0
     - 0
     - 0
     - NOT_OWNER, OWNED or RELEASING
   * - ERROR after a CALL
     - full lanes
     - lanes over the depth limit
     - 0
     - 0
     - CALL
   * - ERROR after a RETURN
     - empty lanes
     - uncorrectable lanes
     - 0
     - 0
     - RETURN

Operations
----------

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
     - Descriptors
   * - CLAIM
     - A free slot becomes the port's. Its stack pointers and reconvergence entries are cleared.
     - One CLAIMED with the slot.
   * - RELEASE
     - The slot is marked releasing. It becomes free once the bank group has sent every
       descriptor of the slot's earlier operations and the RELEASED descriptor.
     - One RELEASED with the slot.
   * - CALL
     - Each active lane pushes its frame, unless its stack holds 8 frames (full) or the frame's
       depth exceeds the port's depth limit.
     - None if every active lane pushed. Otherwise one ERROR, cause CALL, with the full lanes in
       mask and the lanes over the limit in pc. A full lane is reported as full only.
   * - RETURN
     - Each active lane pops its top frame. A lane with an empty stack (underflow) pops nothing.
       A lane whose frame has an uncorrectable ECC error is popped and joins no group.
     - One per group (RESUME or PARKED), then one ERROR, cause RETURN, if any lane underflowed or
       was uncorrectable, with the empty lanes in mask and the uncorrectable lanes in pc.

An operation is refused, changes nothing and returns one ERROR with its lane mask in mask when:

.. list-table::
   :header-rows: 1

   * - Case
     - Cause
   * - The slot is releasing (any opcode)
     - RELEASING
   * - CLAIM of a slot that is owned, by any port
     - OWNED
   * - RELEASE, CALL or RETURN from a port that does not own the slot, or of a free slot
     - NOT_OWNER

The beats of a refused CALL are taken from the port and dropped.

Grouping and reconvergence
~~~~~~~~~~~~~~~~~~~~~~~~~~

The popped lanes of a RETURN, less the uncorrectable ones, are split into groups. The lowest
remaining lane leads the next group, and the group holds every remaining lane with the leader's
return PC and depth. A group's record index is its leader's. Groups leave in the order of their
leaders.

Each wave slot has ``RECONV_ENTRIES`` reconvergence entries (4 in this build). An entry holds a
return PC, a depth, a lane mask and a record index. A group hits an entry of its slot when a valid
entry has the group's return PC and depth.

.. list-table::
   :header-rows: 1

   * - hold
     - Hit
     - Descriptor
   * - 1
     - yes
     - The group's lanes are added to the entry. PARKED with the entry's new mask and the entry's
       record index.
   * - 1
     - no, a free entry
     - The entry is allocated with the group's lanes and record index. PARKED with the group's
       lanes and record index.
   * - 1
     - no, all entries valid
     - RESUME with the group's own lanes and record index. The table is unchanged.
   * - 0
     - yes
     - RESUME with the entry's mask merged with the group's lanes and the entry's record index.
       The entry is freed.
   * - 0
     - no
     - RESUME with the group's own lanes and record index.

The pc and depth of a RESUME or PARKED descriptor are the group's. Each group sees the table as
left by every earlier group of the bank group.

Order
~~~~~

A bank group serves one operation at a time. The operations of one port are served in the order
sent. Among the ports whose next operation is for the bank group, it takes one from each in turn
(round robin), so every waiting port is served once before any port is served again. The order
between ports is otherwise free, and an operation can be served before an earlier one from another
port. The outcome of each operation was already fixed by its ownership check.

Every descriptor of one bank group leaves in the order in which the bank group served the
operations, and a RETURN's groups leave in order of their leaders, before its ERROR. Descriptors of
different bank groups, and so of slots in different bank groups, may arrive in any order. Whether a
descriptor passes through its side's response queue is not visible at the ports.

Ownership check
~~~~~~~~~~~~~~~

Each header is checked against the ownership table once, when it enters the ownership stage. That
is one cycle after the port takes it, or later while the port's earlier operations wait for their
bank groups. The outcome in the tables above is decided there, and the check also updates the table
(a CLAIM makes the slot the port's, a RELEASE marks it releasing). Headers are checked in the order
in which they enter the stage, which under back-pressure can differ from the order in which the
ports took them. Headers that enter in the same cycle are all checked against the table as it stood
before that cycle, with one exception: of several CLAIMs of one free slot, the lowest-numbered port
gets it and the others receive OWNED. A lower port's CLAIM counts from the first cycle in which it is
offered to the stage, even if it enters later.

A RELEASE makes the slot releasing when it is checked, so every later check of the slot gives
RELEASING until the slot is free. The slot becomes free after its bank group has sent the RELEASED
descriptor:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Operation on a released slot, from any port
     - Outcome
   * - Header taken before the RELEASE is checked
     - As for the owned slot, or RELEASING if it is checked after the RELEASE
   * - Header taken after the RELEASE is checked, and before the edge at which
       ``scN_rsp_valid`` first shows the RELEASED descriptor
     - RELEASING, or as for a free slot
   * - Header taken at or after that edge
     - As for a free slot, unless a CLAIM checked before it has taken the slot again

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The return latency is counted from the rising edge that takes a RETURN header at a port to the
rising edge at which that port's ``scN_rsp_valid`` first shows the RETURN's first descriptor. With
no other traffic it is at most 24 cycles for every port and every bank group. With each port on
its own bank group, back-to-back CALLs and RETURNs of at most 8 groups sustain 4 operations every
8 cycles.

AHB-Lite register port
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

The slave follows AMBA AHB-Lite. Every access is treated as a 32-bit word access, and
``ahb_haddr[1:0]`` is ignored. A NONSEQ or SEQ transfer to a register address (0x000 to 0x02b) is
carried to the core domain by a request and acknowledge handshake, with ``ahb_hreadyout`` low until
it completes, and ends with OKAY. Other addresses read as 0, ignore writes and end with OKAY in one
cycle. While the core is in reset, as seen in the ``hclk`` domain, a transfer to a register address
ends with a two-cycle ERROR response and a handshake in flight is abandoned. Write data of an
abandoned write is not applied.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000 + 4p
     - DEPTH_LIMIT[p]
     - RW
     - 0xff
     - Bits 7:0: largest recursion depth that a CALL from port p may push.
   * - 0x010 + 4g
     - BANK_ECC[g]
     - RW
     - 0
     - Bits 15:0 corrected and 31:16 uncorrectable frames of bank group g. A write of any value
       clears both.
   * - 0x020 + 4s
     - QUEUE_ECC[s]
     - RW
     - 0
     - The same for the words of the response queue of side s (0 west, 1 east).
   * - 0x028
     - ECC_INJECT
     - RW
     - 0
     - Bits 1:0 type (0 none, 1 single, 2 double), bits 4:2 target (0 to 3 bank group, 4 west
       queue, 5 east queue).

Every writable field lies in bits 7:0, and only ``ahb_hwdata[7:0]`` of a write reaches the core.
Register bits that the table does not name read as 0, and writes to them are ignored.

Each count saturates at 0xffff and counts one event:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Counted event
   * - BANK_ECC[g]
     - A frame popped by a RETURN in bank group g, by an active lane with a non-empty stack, whose
       codeword was corrected (bits 15:0) or found uncorrectable (bits 31:16). Frames of inactive
       or empty lanes are not read.
   * - QUEUE_ECC[s]
     - A 64-bit word read from the queue of side s that was corrected or found uncorrectable. A
       descriptor is two words.

A write clears both counts of its register in one ``core_clk`` cycle. An event counted in that same
cycle is not lost, but becomes the new value of its count. Whether an event that happens while the
write is being carried across counts before or after the clear is free.

A write to ECC_INJECT arms one injection of its type at its target. The type reads back as 0 once
the injection has been applied. A write with type 3, or with target 6 or 7, stores type 0 and its
target as written, so it arms nothing. Arm an injection only while the type reads 0, because the
outcome of a write over an armed injection is not specified. An armed injection flips bit 0
(single) or bits 0 and 1 (double) of one stored codeword:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Target
     - Codeword hit
     - Seen at the ports
   * - Bank group
     - The frame of the lowest lane that pushes a frame in the first CALL to that bank group which
       pushes one and whose header reaches the bank group after the write. A CALL taken at its port
       after the write has ended is late enough.
     - When the frame is popped, single: the frame as pushed and one corrected count. Double: the
       lane is uncorrectable (it joins no group and is reported in the RETURN's ERROR) and one
       uncorrectable count.
   * - Queue
     - The first word (descriptor bits 47:0) of the next descriptor written to the queue of that
       side. A descriptor is written to a queue only after its port has held a descriptor that
       was not taken, so without a stall the injection stays armed.
     - Single: the descriptor as sent and one corrected count. Double: the descriptor is delivered
       with bits 1:0 inverted, and one uncorrectable count.

Register values live in the core domain, so a core reset returns them to their reset values and a
fabric reset leaves them.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - Scan test mode. No logic reads it, because scan controls every reset through the reset
       synchronizers' own scan flops.
   * - ``scan_in``
     - in
     - 6
     - Chains 0 to 3 run through bank groups 0 to 3, chain 4 through the top's ``core_clk``
       registers, chain 5 through its ``hclk`` registers
   * - ``scan_out``
     - out
     - 6
     - Chain outputs

Bank group partition
--------------------

``cst_bank_group`` is placed four times. Every input and output is registered at the partition's
pin field. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset, active low, applied synchronously after one more register
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan controls. ``test_mode`` is not read.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four scan chains
   * - ``req_valid``
     - in
     - 1
     - A request flit
   * - ``req_first``
     - in
     - 1
     - The flit starts an operation and carries its header fields
   * - ``req_opcode``
     - in
     - 2
     - Opcode
   * - ``req_hold``
     - in
     - 1
     - Hold bit
   * - ``req_slot``
     - in
     - 2
     - Local slot
   * - ``req_mask``
     - in
     - 32
     - Lane mask
   * - ``req_port``
     - in
     - 2
     - Issuing port
   * - ``req_limit``
     - in
     - 8
     - The issuing port's depth limit
   * - ``req_refuse``
     - in
     - 3
     - 0, or the cause with which the top refused the operation
   * - ``req_beat``
     - in
     - 216
     - Four lanes' 54-bit frames of a CALL beat
   * - ``req_credit``
     - out
     - 1
     - One pulse per operation credit returned
   * - ``rsp_valid``
     - out
     - 1
     - High for one cycle per descriptor
   * - ``rsp_port``
     - out
     - 2
     - Port that receives it
   * - ``rsp_desc``
     - out
     - 96
     - Descriptor, with the local slot in slot[3:2] and 0 in slot[1:0]
   * - ``rsp_credit``
     - in
     - 2
     - One pulse per freed receive slot: bit 0 for the west side (ports 0 and 1), bit 1 for the
       east side
   * - ``release_done``
     - out
     - 1
     - High in the cycle in which ``rsp_valid`` carries the RELEASED descriptor of
       ``release_slot``
   * - ``release_slot``
     - out
     - 2
     - Local slot of ``release_done``
   * - ``ecc_corrected``
     - out
     - 3
     - Popped frames corrected in this cycle (0 to 4), as counted in BANK_ECC
   * - ``ecc_uncorrected``
     - out
     - 3
     - Popped frames found uncorrectable in this cycle (0 to 4)
   * - ``ecc_inject``
     - in
     - 2
     - Armed injection type, held until ``ecc_inject_done``. It is applied to the lowest pushed
       lane of the first CALL whose header arrives while it is armed and that pushes a frame. After
       the pulse the partition ignores ``ecc_inject`` until it reads 0.
   * - ``ecc_inject_done``
     - out
     - 1
     - One pulse when the bank has written the altered codeword

Request credits
~~~~~~~~~~~~~~~

The top holds one operation credit per bank group after reset and spends it on each operation
that it sends, refused ones included. A header may be sent only with a credit. The partition
returns the credit with a ``req_credit`` pulse once it can take the next header from 3 cycles
later on, and every beat of a CALL that follows it at any rate up to one per cycle, without a
stall. A refused CALL sends only its header flit. The partition ignores a flit without
``req_first`` while no CALL is in progress.

Response credits
~~~~~~~~~~~~~~~~

Each port strip holds ``RSP_CREDITS`` (4) receive slots for each bank group, and the partition
holds one credit counter per side, 4 after reset. The partition sends a descriptor only with a
credit for its port's side and spends it. The strip returns it with a ``rsp_credit`` pulse when the
descriptor leaves its receive slot, and the partition can spend it in the cycle after the pulse is
registered at its pin field. A descriptor whose side has no credit holds back every later
descriptor of the bank group, whichever side they are for.
