Interface of tipperary-cst
==========================

tipperary-cst keeps the ray-tracing call stacks of one shader core. Four sub-cores send CALL and
RETURN operations for 32-lane waves, and the unit answers with 96-bit sub-wave descriptors. The 16
wave slots are spread over four bank groups, and each bank group holds the stacks and the
reconvergence entries of its four slots. An AHB-Lite slave on the fabric clock holds the depth
limits, the ECC error counts, an error injection control and a reconvergence control. What you can
observe at the ports and registers of ``cst_top``, and at the pins of the bank group partition
``cst_bank_group``, is specified here, and the testbench and the reference model are written from
it.

Sub-core ports
--------------

Each sub-core N (0 to 3) has one request port and one response port. Sub-cores 0 and 1 sit on the
west edge, 2 and 3 on the east edge.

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
     - The unit takes the flit. Driven from a register.
   * - ``scN_req_hdr``
     - in
     - 39
     - Operation header, read on the first flit of an operation.
   * - ``scN_req_data``
     - in
     - 256
     - One beat of four lanes' frames, read on each flit of a CALL.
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

Both ports use valid/ready, and a transfer happens on a rising edge of ``core_clk`` at which valid
and ready are both high. Once ``scN_req_valid`` or ``scN_rsp_valid`` is high, it stays high with
stable data until the transfer. Your sub-core must not make ``scN_rsp_ready`` wait for
``scN_req_ready``, because the unit can hold ``scN_req_ready`` low until its responses drain (see
Back-pressure).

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

A CALL takes 8 flits, and flit q carries quad q (lanes 4q to 4q+3). The header is read on flit 0
only, and the unit counts the next 7 flits of the port as the CALL's beats whatever their header
bits hold. All other operations take one flit, and their data is ignored. Flits of one operation
may have idle cycles between them.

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

Every descriptor carries the slot of its operation. The other fields depend on the kind.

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

A sub-core first claims a wave slot, then pushes frames with CALL and pops them with RETURN, and
releases the slot when the wave is done.

.. list-table::
   :header-rows: 1

   * - Operation
     - Effect
     - Descriptors
   * - CLAIM
     - A free slot becomes the port's. Its stack pointers and reconvergence entries are cleared.
     - One CLAIMED.
   * - RELEASE
     - The slot is marked releasing, and it becomes free once its bank group has sent the RELEASED
       descriptor (see Release of a slot).
     - One RELEASED.
   * - CALL
     - Each active lane pushes its frame, unless its stack holds 8 frames (full) or the frame's
       depth is greater than the issuing port's depth limit.
     - None if all active lanes pushed, else one ERROR, cause CALL. A full lane is reported as
       full only.
   * - RETURN
     - Each active lane pops its top frame. A lane with an empty stack (underflow) pops nothing.
       A lane whose frame has an uncorrectable ECC error is popped and joins no group.
     - One per group (RESUME or PARKED), then one ERROR, cause RETURN, if any lane underflowed or
       was uncorrectable.

A CALL or RETURN with an empty lane mask that is not refused changes nothing and returns no
descriptor, but it still holds its bank group for its 8 cycles. A frame with a single-bit error is
corrected and returned as pushed.

An operation is refused in the cases below, whatever its lane mask. It changes nothing and returns
one ERROR, whose cause is that of the first case that applies.

.. list-table::
   :header-rows: 1

   * - Case
     - Cause
   * - The slot is releasing (any opcode, any port)
     - RELEASING
   * - CLAIM of a slot that is owned, by any port
     - OWNED
   * - RELEASE, CALL or RETURN from a port that does not own the slot, or of a free slot
     - NOT_OWNER

The beats of a refused CALL are taken from the port without delay and dropped.

Grouping and reconvergence
~~~~~~~~~~~~~~~~~~~~~~~~~~

The popped lanes of a RETURN, less the uncorrectable ones, are split into groups. The lowest
remaining lane leads the next group, and the group holds each remaining lane with the leader's
return PC and depth. A group's record index is its leader's.

Each wave slot has ``RECONV_ENTRIES`` reconvergence entries (4 in this build). An entry holds a
return PC, a depth, a lane mask and a record index. A group hits an entry of its slot when a valid
entry has the group's return PC and depth. A new entry takes the lowest free position.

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

While HOLD_OFF (bit 0 of RECONV_CTRL) is 1, the unit executes every RETURN as if its hold bit were
0. Its groups follow the rows for hold 0. A group that hits an entry resumes with the entry's lanes
and frees it, and no entry is allocated or takes more lanes. Entries parked before HOLD_OFF was set
stay parked until a RETURN hits them.

Order
-----

A bank group serves one operation at a time, and each operation sees the stacks and the
reconvergence entries as the operations served before it left them. Within a RETURN, each group
sees the table as left by the groups before it. The operations of one port are served in the order
in which the port sent them.

When operations of several ports wait for one bank group, the bank group serves them round robin,
starting with the port after the one it served last. After a core reset, port 0 comes first. A CALL
holds its bank group from its header to its last beat, so idle cycles between its beats delay the
other ports' operations to that bank group. Operations reach the bank group a few cycles after their
ports take them, so the order between ports is otherwise free.

The descriptors of one bank group leave in the order in which it served the operations. A RETURN's
groups leave in the order of their leaders, at most one per cycle, and its ERROR follows them.
Descriptors of different bank groups, and so of slots in different bank groups, may arrive at a port
in any order. Whether a descriptor passes through its side's response queue is not visible at the
ports.

Latency and throughput
----------------------

The return latency is counted from the rising edge that takes a RETURN header at a port to the
rising edge at which that port's ``scN_rsp_valid`` first shows the RETURN's first descriptor. With
no other traffic it is at most 24 cycles for each port and bank group. With each port on a bank
group of its own, ``scN_rsp_ready`` high and no RETURN of more than 8 groups, back-to-back CALLs and
RETURNs sustain 4 operations every 8 cycles.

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

The slave follows AMBA AHB-Lite. Each access is treated as a 32-bit word access, so ``ahb_hsize``
and ``ahb_haddr[1:0]`` are ignored. A NONSEQ or SEQ transfer to a register address (0x000 to 0x02b,
and 0x034) is carried to the core domain by a four-phase request and acknowledge handshake, with
``ahb_hreadyout`` low until it completes, and ends with OKAY. A write has taken effect in the core
domain when its transfer ends. A read returns the register as it stood in one ``core_clk`` cycle
during the transfer, and a write returns 0 on ``ahb_hrdata``. Transfers to other addresses read as
0, ignore the write data and end with OKAY without wait states, whatever the state of the core.

The slave carries one register transfer at a time. A new handshake starts only after the previous
one has returned to idle on both sides, so a register transfer that follows another one closely
gets extra wait states and then ends as usual.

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
   * - 0x034
     - RECONV_CTRL
     - RW
     - 0
     - Bit 0 HOLD_OFF: every RETURN is executed as if its hold bit were 0 (see Grouping and
       reconvergence).

All writable fields lie in bits 7:0, and only ``ahb_hwdata[7:0]`` of a write reaches the core.
Register bits that the table does not name read as 0, and writes to them are ignored. The registers
are held in the core domain. RECONV_CTRL exists from release 1.2.1 on, and earlier releases treat
0x034 as an unused address.

ECC counts
~~~~~~~~~~

Each count is 16 bits wide, counts one event and saturates at 0xffff. It does not wrap, and it
stays at 0xffff until it is cleared by a write or a core reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Counted event
   * - BANK_ECC[g]
     - A frame popped by a RETURN in bank group g, by an active lane with a non-empty stack, whose
       codeword was corrected (bits 15:0) or found uncorrectable (bits 31:16). Frames of inactive
       or empty lanes are not read. A bank group can count up to 4 frames in one cycle.
   * - QUEUE_ECC[s]
     - A 64-bit word read from the queue of side s that was corrected or found uncorrectable. A
       descriptor is two words.

ECC error injection
~~~~~~~~~~~~~~~~~~~

A write to ECC_INJECT with type 1 or 2 arms one injection of that type at its target. The type reads
back as 0 a few cycles after the injection has been applied. A write with type 3, or with target 6
or 7, stores type 0 and its target as written, so it arms nothing. An injection flips bit 0
(single) or bits 0 and 1 (double) of one stored codeword.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Target
     - Codeword hit
     - Seen at the ports
   * - Bank group
     - The frame of the lowest pushed lane in the first CALL to that bank group that pushes a frame
       once the injection is armed there (see Registers and traffic).
     - When the frame is popped, single: the frame as pushed and one corrected count. Double: the
       lane is uncorrectable (it joins no group and is reported in the RETURN's ERROR) and one
       uncorrectable count.
   * - Queue
     - The first word (descriptor bits 47:0) of the next descriptor written to the queue of that
       side, for either port of the side (see Registers and traffic).
     - Single: the descriptor as sent and one corrected count. Double: the descriptor is delivered
       with bits 1:0 inverted, and one uncorrectable count.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 900 MHz. The sub-core ports are sampled on its rising edge.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to both clocks at the pin.
   * - ``hclk``
     - in
     - Fabric clock, 450 MHz, asynchronous to ``core_clk``.
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous when it asserts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 8 ``hclk`` cycles, both clocks running
   * - ``hresetn``
     - 8 ``hclk`` cycles, ``hclk`` running

These lengths cover the synchronizers, the partitions' own reset register and the clock gates,
which open during reset. The core reset must also last until the fabric side has seen it and
abandoned a register handshake in flight, because a shorter one can hang that transfer.

Each reset passes through a two-stage synchronizer in its own domain, and the synchronized core
reset passes through a second one in ``hclk``. A synchronizer output changes on the second rising
edge of its clock after its input changes, and the registers act on it at the third. When the pin
changes less than 120 ps before an edge reaches the clock pin of the first synchronizer register,
this can happen one edge later. The 120 ps cover that register's setup and hold window at SS and
the wire from the pin (75 ps together), with margin. Edges below are counted from the first rising
edge after the pin changes, without that extra edge. Because of the second synchronizer, the
register slave sees the core enter reset only after the core logic has, and leave it only after the
core logic has left.

Core reset
~~~~~~~~~~

A core reset clears the stack pointers, the ownership table, the reconvergence entries, the
response queues and all pipelines. It returns all registers to their reset values, and the
round-robin order of each bank group to port 0 first. Frame contents in the banks are not cleared,
but all stacks are empty afterwards. Flits and descriptors inside the unit are lost. The fabric side
of the register slave keeps running. From the edge at which the reset takes effect until the logic
behind it has left reset, no port accepts a transfer.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - After ``core_rst_n`` falls
     - After ``core_rst_n`` rises
   * - ``scN_req_ready``
     - Low from the 3rd ``core_clk`` edge. A flit offered with ready still high at that edge
       completes its handshake and is lost with the rest of the core state.
     - High from the 3rd ``core_clk`` edge, so the first flit is taken at the 4th. The first
       operation sees the state after reset.
   * - ``scN_rsp_valid``
     - Low from the 3rd ``core_clk`` edge
     - Low until the first descriptor of a new operation
   * - AHB-Lite, register address
     - A transfer whose address phase comes after the 3rd ``core_clk`` edge ends with ERROR. A
       transfer in progress at that edge ends with OKAY or ERROR.
     - An address phase sampled up to the 2nd ``hclk`` edge after the core domain leaves reset
       (the 2nd ``core_clk`` edge) ends with ERROR, and one from the 3rd ``hclk`` edge on is served.
       An address phase that the slave holds under its own reset counts here as sampled one
       ``hclk`` edge later.

An ERROR is the two-cycle AHB-Lite response with ``ahb_hrdata`` at 0.

Fabric reset
~~~~~~~~~~~~

A fabric reset alone clears only the AHB-Lite slave. The depth limits, the ECC counts, the armed
injection, RECONV_CTRL and all core state keep their values, and the sub-core ports keep running.
From the 3rd ``hclk`` edge after ``hresetn`` falls until the reset ends, the slave drives
``ahb_hreadyout`` high and OKAY, while the master drives IDLE as AHB-Lite requires.

Release ``hresetn`` just after a rising edge of ``hclk``, as AHB-Lite requires. The first address
phase of a master held in reset by it is then sampled at the 2nd ``hclk`` edge at the earliest. The
slave takes that address phase while its own synchronized reset is still asserted, holds it with
``ahb_hreadyout`` low and serves it once that reset has ended, so no transfer after the reset is
lost. Note that an address phase sampled at the 1st edge, or at the 2nd when the synchronizer takes
its extra edge because ``hresetn`` rose close to an edge, is ended with OKAY and has no effect. The
first register access after a fabric reset can also wait until the core side has dropped the
acknowledge of a handshake that the reset abandoned.

Register transfers that meet a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Reset
     - Response of a transfer that meets it
     - Register value afterwards
   * - Core reset
     - OKAY or ERROR, as given under Core reset
     - The reset value, whatever the outcome of a write
   * - Fabric reset
     - None, because the master is reset too
     - A write in flight takes effect whole, with its address, direction and the data that the
       master drove before its reset, or not at all. A read has no effect.
   * - Both, in any order and overlap
     - OKAY, ERROR or none
     - The reset value

Requests that meet
------------------

This section gives the outcome wherever two requests meet on one wave slot, bank group, response
path or register. Where an order or outcome is called free, the testbench must accept each of the
ones listed.

Ownership check
~~~~~~~~~~~~~~~

Each header is checked against the ownership table once, when it enters the ownership stage. That
is one cycle after the port takes it, or later while the port's previous flit still waits for its
bank group. The outcome in the Operations tables is decided there, and the check also updates the
table (a CLAIM makes the slot the port's, a RELEASE marks it releasing). Headers are checked in the
order in which they enter the stage, which under back-pressure can differ from the order in which
the ports took them. Headers that enter in the same cycle are all checked against the table as it
stood before that cycle, except for CLAIMs of one free slot.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Headers for one slot in the same cycle
     - Outcome
   * - CLAIMs of a free slot from several ports
     - The lowest-numbered port's CLAIM wins, and the others receive OWNED. A lower port's CLAIM
       counts from the first cycle in which it is offered to the stage, even while it cannot enter,
       and it wins itself when it enters unless a still lower port has taken the slot or is offering
       a CLAIM of it.
   * - CLAIM of a free slot, and a RELEASE, CALL or RETURN from another port
     - CLAIMED, and NOT_OWNER for the other operation
   * - The owner's RELEASE, CALL or RETURN, and operations from other ports
     - The owner's operation is accepted. The others receive OWNED for a CLAIM and NOT_OWNER
       otherwise, also when the owner's operation is a RELEASE.
   * - Any operations on a releasing slot
     - RELEASING for each

Release of a slot
~~~~~~~~~~~~~~~~~

The operations that the owner sent before the RELEASE are checked and served before it, so all
their descriptors, those of a 32-group RETURN included, leave before RELEASED. A RELEASE makes the
slot releasing when it is checked, so each later check of the slot gives RELEASING until the slot is
free. The slot becomes free after its bank group has sent the RELEASED descriptor.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Operation on a released slot, from any port
     - Outcome
   * - Header taken before the RELEASE is checked
     - As for the owned slot, or RELEASING if it is checked after the RELEASE
   * - Header taken after the RELEASE is checked, and before the edge at which the owner's
       ``scN_rsp_valid`` first shows the RELEASED descriptor
     - RELEASING, or as for a free slot
   * - Header taken at or after that edge
     - As for a free slot, unless a CLAIM checked before it has taken the slot again

CALL and RETURN on one bank group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CALL and a RETURN to one bank group are served one after the other, as given in Order. On one
slot both come from its owner, so they are served in the order sent, and a RETURN pops the frames
that the CALLs before it pushed. On different slots of the bank group their results do not depend
on each other, and only the order of their descriptors is free.

A RETURN of more than 8 groups holds its bank group's split one cycle longer for each group over 8.
The next RETURN reads its frames into the bank group's second frame buffer meanwhile, and the
RETURN after that waits for the first buffer. The descriptors keep their contents and their order,
so the later RETURN's first group follows the long RETURN's last group and ERROR and sees the
reconvergence table as they left it. Only the timing changes, and the 24-cycle bound of Latency and
throughput does not apply to a RETURN that waits behind another operation.

Back-pressure
~~~~~~~~~~~~~

The places below hold flits and descriptors between the ports. None of them drops a flit or a
descriptor.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Place
     - Holds
   * - Ingress of each port
     - 2 flits
   * - Ownership stage, for each port
     - 1 flit
   * - Each bank group, operations accepted and not yet answered
     - 4 operations
   * - Each bank group, descriptors on their way out
     - 4 descriptors
   * - Receive places of each side, for each bank group (``RSP_CREDITS``), shared by the side's
       two ports
     - 4 descriptors
   * - Arbiter stage of each port
     - 1 descriptor
   * - Output register of each port
     - 1 descriptor
   * - Response queue of each port (``QUEUE_DEPTH``)
     - 16 descriptors

``scN_req_ready`` is low while the port's ingress holds 2 flits. It falls in the cycle after the
port takes a flit while the flit before it still waits for the ownership stage, and it rises in the
cycle after the stage takes that earlier flit. While it is high, the port takes the offered flit.
The stage passes a header on when its bank group's round-robin turn and operation credit allow, and
a beat of an accepted CALL at once.

A descriptor goes into its port's queue only after the port has left a descriptor untaken for a
cycle. With ``scN_rsp_ready`` held low, a port's descriptors fill its output register, its arbiter
stage and its queue, and then the receive places of the bank groups that send to it. A bank group
whose oldest descriptor cannot move holds each later descriptor, for any port, because its
descriptors leave in order. Once it holds 4 operations that are not yet answered, it takes no
operation from any port, and each port whose next operation is for that bank group sees
``scN_req_ready`` fall as described above. The other port of the same side can also wait behind
the stalled port's descriptors in a shared receive place. When ``scN_rsp_ready`` rises, the held
descriptors leave in order and the ports take flits again.

Registers and traffic
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - DEPTH_LIMIT[p] written while CALLs from port p are in flight
     - A CALL uses the limit held in the core domain in the cycle in which its header is passed to
       its bank group, for all its lanes and beats. A CALL taken at its port after the write has
       ended uses the new value. A CALL that meets the write may use either.
   * - RECONV_CTRL written while RETURNs are in flight
     - A RETURN uses HOLD_OFF as held in the core domain in the cycle in which its header enters
       the ownership stage. A RETURN taken at its port after the write has ended sees the new
       value. A RETURN taken earlier that has not yet passed the ownership stage may see either.
   * - ECC_INJECT written with a bank group target while CALLs are in flight
     - The injection is armed at the bank group 2 ``core_clk`` cycles after the write takes effect,
       and a CALL can take it only if its header reaches the bank group while it is armed. A CALL
       taken at its port after the write has ended is late enough. A CALL whose header arrived
       earlier, or a CALL to another bank group, does not take it.
   * - ECC_INJECT written with a queue target while descriptors flow
     - A descriptor is written to a queue only after a port of that side has stalled (see
       Back-pressure), so the injection stays armed until then.
   * - ECC_INJECT written while its type reads non-zero
     - The stored type and target are replaced at once. A CALL that has already taken the old
       injection still applies it, as a double error if the type now stored is 2 and its target is
       unchanged, and as a single error otherwise, and if the target is unchanged its completion
       clears the new type. A new injection at the same bank group can also stay armed without being
       applied, because the bank group takes no second injection until it has seen the type at 0.
       Write ECC_INJECT only while its type reads 0 if you need a predictable result.
   * - A count written (cleared) while it counts
     - Both counts of the register are cleared in one ``core_clk`` cycle. An event counted in that
       same cycle becomes the new value of its count. Whether an event that happens while the write
       is carried across counts before or after the clear is free.
   * - A count read while it counts
     - No event is lost or counted twice, and both counts are read in one cycle. An event that
       happens during the transfer may or may not be included. A read whose address phase follows
       the edge at which its port's ``scN_rsp_valid`` first shows the first descriptor of a RETURN,
       or a queued descriptor, includes that RETURN's or that descriptor's events.
   * - A register transfer while the previous handshake is still returning to idle
     - Wait states until the handshake is idle, then the transfer is served as usual.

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
     - Scan test mode. No logic reads it, because scan controls the resets through the reset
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

``cst_bank_group`` is placed four times. Each input and output is registered at the partition's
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
     - Hold bit, 0 where HOLD_OFF masked it at the ownership stage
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
     - The issuing port's depth limit, read with the header of a CALL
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
     - One pulse per freed receive place: bit 0 for the west side (ports 0 and 1), bit 1 for the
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
     - The type that ECC_INJECT holds while its target is this bank group, else 0. A CALL whose
       header arrives while it reads 1 or 2 takes it and applies it to its lowest pushed lane. A
       CALL that pushes no frame leaves it armed. After the pulse the partition ignores
       ``ecc_inject`` until it reads 0.
   * - ``ecc_inject_done``
     - out
     - 1
     - One pulse when the bank has written the altered codeword

Request credits
~~~~~~~~~~~~~~~

The top holds one operation credit per bank group after reset and spends it on each operation
that it sends, refused ones included. A header may be sent only with a credit. When ``req_credit``
is high in cycle C, the partition can take the next header on ``req_valid`` from cycle C+2 on, and
each beat of a CALL that follows it at any rate up to one per cycle, without a stall. A refused CALL
sends only its header flit. The partition ignores a flit without ``req_first`` while no CALL is in
progress.

Response credits
~~~~~~~~~~~~~~~~

Each side's strip holds ``RSP_CREDITS`` receive places for each bank group, and the partition holds
one credit counter per side, at ``RSP_CREDITS`` after reset. The partition sends a descriptor only
with a credit for its port's side and spends it. The strip returns the credit with a ``rsp_credit``
pulse when the descriptor leaves its receive place, and the partition can spend it in the cycle
after the pulse is registered at its pin field. A descriptor whose side has no credit holds back
each later descriptor of the bank group, whichever side it is for.
