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
cleared, but every stack is empty afterwards. While the core logic is in reset, every
``scN_req_ready`` and ``scN_rsp_valid`` is low, and a register access to the AHB-Lite port ends
with ERROR.

A fabric reset alone clears only the AHB-Lite slave. The depth limits, the ECC counts and all core
state keep their values. A register handshake that is in flight when ``hresetn`` asserts still
completes on the core side with its full address, data and direction, or does not happen at all.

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

Fields that the table below does not name are 0.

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

The beats of a refused CALL are taken from the port and dropped. When several ports send a CLAIM
for one free slot in the same cycle, the lowest-numbered port gets it and the others receive OWNED.
Two operations from different ports to one bank group in the same cycle are served in an order
that is free; the operations of one port are served in the order sent.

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

Every descriptor of one bank group leaves in operation order, and a RETURN's groups leave in
order of their leaders, before its ERROR. Descriptors of different bank groups, and so of slots in
different bank groups, may arrive in any order.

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

The slave follows AMBA AHB-Lite. Every access is treated as a 32-bit word access. A NONSEQ or SEQ
transfer to a register address is carried to the core domain by a request and acknowledge
handshake, with ``ahb_hreadyout`` low until it completes, and ends with OKAY. Other addresses read
as 0, ignore writes and end with OKAY in one cycle. While the core is in reset, as seen in the
``hclk`` domain, a transfer to a register address ends with a two-cycle ERROR response and a
handshake in flight is abandoned. Write data of an abandoned write is not applied.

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
     - Bits 15:0 corrected and 31:16 uncorrectable frames read in bank group g, each saturating at
       0xffff. A write of any value clears both.
   * - 0x020 + 4s
     - QUEUE_ECC[s]
     - RW
     - 0
     - The same for the response queue of side s (0 west, 1 east), counted per 64-bit word.
   * - 0x028
     - ECC_INJECT
     - RW
     - 0
     - Bits 1:0 type (0 none, 1 single, 2 double), bits 4:2 target (0 to 3 bank group, 4 west
       queue, 5 east queue). A write arms one injection. The type reads back as 0 once applied.

An armed injection flips bit 0 (single) or bits 0 and 1 (double) of one stored codeword: in a
bank group, the frame of the lowest lane pushed by its next CALL that pushes a frame; in a queue,
the first word of the next descriptor written to that queue. A descriptor read from a queue with
an uncorrectable word is delivered as read. Register values live in the core domain, so a core
reset returns them to their reset values and a fabric reset leaves them.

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
     - Scan test mode, low in functional mode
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
     - Scan controls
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
     - A descriptor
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
     - The RELEASED descriptor of ``release_slot`` has left
   * - ``release_slot``
     - out
     - 2
     - Local slot of ``release_done``
   * - ``ecc_corrected``
     - out
     - 3
     - Frames corrected in this cycle (0 to 4)
   * - ``ecc_uncorrected``
     - out
     - 3
     - Uncorrectable frames in this cycle (0 to 4)
   * - ``ecc_inject``
     - in
     - 2
     - Armed injection type, held until ``ecc_inject_done``
   * - ``ecc_inject_done``
     - out
     - 1
     - One pulse when the armed injection has been written

Request credits
~~~~~~~~~~~~~~~

The top holds one operation credit per bank group after reset and spends it on each operation
that it sends, refused ones included. A header may be sent only with a credit. The partition
returns the credit with a ``req_credit`` pulse once it can take the next header from 3 cycles
later on, and every beat of a CALL that follows it at any rate up to one per cycle, without a
stall. A refused CALL sends only its header flit.

Response credits
~~~~~~~~~~~~~~~~

Each port strip holds ``RSP_CREDITS`` (4) receive slots for each bank group, and the partition
holds one credit counter per side, 4 after reset. The partition sends a descriptor only with a
credit for its port's side and spends it. The strip returns it with a ``rsp_credit`` pulse when the
descriptor leaves its receive slot.
