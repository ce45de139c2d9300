Flat timing of both levels
==========================

The flat check (``make flat-timing``, ``checks/flat_timing.tcl``) links the top's final netlist
with four copies of the partition's final netlist and times each mode at SS and FF with the top's
constraints. It reads the top's SPEF, then the partition's SPEF once under each copy. Its inputs
are the last whole sign-off runs of both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Folder
     - SPEF dated
   * - Top
     - ``build/signoff/cst_top``
     - 05:19:51
   * - Partition, first reading
     - ``build/signoff/cst_bank_group``
     - 05:00:38
   * - Partition, all figures below
     - ``build/signoff/cst_bank_group``
     - 07:57:58

The partition's run was replaced at 07:57 while this work went on, so the figures below pair the
top of 05:19 with a partition run that the top was not built against. You should read the budget
misses with that in mind.

Drivers without parasitics
--------------------------

The first flat run reported 1,963 drivers without parasitics in every session and passed. Every
one of them drives no load, so none of them changes a delay. The names in both SPEF files match
the netlists exactly: every ``*D_NET`` of the top (39,205) and of the partition (28,758) names a
net of its netlist once the SPEF escapes (``u_banks\.g_bank\[0\]``) are undone, and both files use
``/`` as divider and ``[]`` for bus bits, as the netlists do. The nets that have no ``*D_NET``
(381 at the top, 393 in the partition) have at most one pin each, so the router drew no wire for
them. A net that crosses a partition pin is in both files, and the timer adds the two parts. For
the request valid of ``u_bank_group0`` (top net ``_09879_``) a one-off session gave 0.916 fF of wire
from the top's file alone, 0.206 fF from the partition's alone and 1.122 fF with both. With both
files read no driver is annotated in part.

.. list-table::
   :header-rows: 1

   * - Unloaded drivers
     - Where
     - Count
   * - Reserved lane bits 63:54 of ``scN_req_data``
     - top ports
     - 160
   * - AHB-Lite inputs that the slave does not read (``ahb_hwdata``, ``ahb_hsize``, ``ahb_haddr[1:0]``, ``ahb_htrans[0]``)
     - top ports
     - 30
   * - Unused carry outputs (``CON``) of half adders
     - top, each copy
     - 165, 4 x 384
   * - Unused read bits of the banks and queues (``rd_out[63:62]``, ``rdata_out``)
     - each copy, top
     - 4 x 8, 18
   * - Buffers with an open output
     - top, each copy
     - 6, 4 x 4
   * - Total
     -
     - 1,963

The buffers with an open output come from scan stitching, not from the SPEF or netlist writer
(``flow/common/final.tcl`` needs no change). Synthesis drives each ``scan_out`` bit through a
BUFx2 from a tie cell (``_40131_`` to ``_40134_`` in the partition, ``_38721_`` to ``_38726_`` at
the top). When ``drive_port`` in ``flow/common/scan_stitch.tcl`` moves the port onto the chain, it
removes the old net and a tie cell on it, but the old net's driver is the buffer, so the buffer
stays with its output open and its tie cell stays behind it. That script should also remove such a
buffer, and the tie cell when nothing else reads it.

The check counted these drivers and never judged them. It now lists the drivers that have no
parasitics, finds the loads of each one's net through the hierarchy, and fails on any driver that
drives a load or has parasitics in part. The unloaded ones are listed in
``build/checks/flat/SESSION/unannotated_unloaded.rpt``. ``make flat-parasitics-negative`` removes
the first loaded net from a copy of the partition's SPEF (``tests/cases/spef_net_removed.tcl``),
and the check fails on it in each copy:

.. code-block:: text

   spef net removed: _00001_ driven by u_output\.rsp_port\[0\]\$_DFF_P_/QN, left out of build/checks/flat_negative/parasitics/SS.spef
   FAIL flat parasitics func SS: 4 loaded drivers without parasitics and 0 with them in part, ...

Reference of the top's port delays
----------------------------------

The top's constraints count the port delays from the mean clock arrival at the registers. In the
top's sign-off each partition is a macro and its registers do not count. In the flat session they
did, so the sub-core inputs were timed from an earlier reference than at sign-off, and the hold of
the input ports moved by that difference:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference of ``sc2_req_data`` at FF (ps)
     - Hold of ``sc2_req_data[156]`` (ps)
   * - Top's sign-off
     - 235.9
     - 12.3
   * - Flat, partition of 05:00
     - 223.6
     - 0.1
   * - Flat, partition of 07:57
     - 210.1
     - -13.4
   * - Flat, clock trees cut while the constraints are read
     - 236.1
     - 12.6

The check now disables each copy's clock tree root (``clkbuf_0_core_clk/A``) while it reads the
top's constraints and enables it again right after, so that the reference pin is chosen from the
top's own registers. The 0.1 ps hold of the first run was this offset and not a margin of the
assembly. The last row comes from a one-off session with the same inputs.

Before and after
----------------

Before is the check as it was (``checks/flat_timing.tcl`` at the parent of commit 573dc8e, run by hand
into ``build/checks/flat_before``), after is ``make flat-timing`` into ``build/checks/flat``, both on
the top of 05:19 and the partition of 07:57. The first flat run on the partition of 05:00 gave
setup 55.0 ps and hold 0.1 ps at FF with the same 1,963 unloaded drivers.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup before (ps)
     - Hold before (ps)
     - Setup after (ps)
     - Hold after (ps)
     - Drivers without parasitics
     - Of them loaded
   * - func SS
     - 66.3
     - -16.9
     - 66.3
     - 24.6
     - 1,963
     - 0
   * - func FF
     - 302.0
     - -13.4
     - 339.2
     - 8.6
     - 1,963
     - 0
   * - shift SS
     - 780.5
     - -16.9
     - 780.5
     - 24.6
     - 1,963
     - 0
   * - shift FF
     - 946.3
     - -13.4
     - 946.3
     - 8.6
     - 1,963
     - 0

Worst paths after the fix, from ``build/checks/flat/SESSION/setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   func SS setup  u_bank_group2/u_splitter.item_slot[1]$_DFF_P_ to u_bank_group2/u_reconv_table.tag_valid[12]$_DFFE_PP_
                     392.1  392.1   clock network delay (propagated)
                           1340.6   data arrival time
                      27.9 1439.7   clock reconvergence pessimism
                             66.3   slack (MET)
   func SS hold   u_bank_group0/u_splitter.split_buffer$_DFFE_PP_ to u_bank_group0/u_splitter.split_buffer_copy[7]$_DFFE_PP_/SI
                              380.2   data arrival time
                               24.6   slack (MET)
   func FF setup  g_ingress[3].u_ingress.req_ready$_DFF_P_ to sc3_req_ready
                     -555.0  778.6   output external delay
                              339.2   slack (MET)
   func FF hold   u_bank_group0/u_splitter.split_buffer$_DFFE_PP_ to u_bank_group0/u_splitter.split_buffer_copy[7]$_DFFE_PP_/SI
          12.1    0.2  224.9 v u_bank_group0/u_splitter.split_buffer_copy[7]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)
                     -32.5  208.6   clock reconvergence pessimism
                               8.6   slack (MET)
   shift SS setup u_core_reset_sync.u_sync.q$_DFF_P_ to u_core_reset_hclk_sync.u_sync.meta$_DFF_P_ (set_max_delay 1111)
                              780.5   slack (MET)
   shift SS hold  the path of func SS, 24.6 ps
   shift FF setup the path of shift SS, 141.0 ps of data, 946.3 ps
   shift FF hold  the path of func FF, 8.6 ps

Partition port budgets
----------------------

The check now also holds every pin of each copy to the budgets of
``signoff/cst_bank_group.toml`` (``[[timing.port]]``, first matching entry), read at run time, with
the partition's setup and hold uncertainty from ``constraints/cst_bank_group.sdc``. Each figure
counts from the copy's mean clock arrival at its registers, midway between early and late, with
macros and clock gates left out (SS 365.9 to 370.9 ps, FF 215.4 to 220.5 ps in this run).

- An input takes the latest arrival at its loads inside the copy at SS, and the earliest arrival
  at the top's driver at FF.
- An output takes the period less the uncertainty less the setup required time at the driver
  inside the copy at SS, and the hold uncertainty less the hold required time at the loads outside
  the copy at FF.

The timer has times only at a net's driver and loads, so each figure takes the end of the pin's net
that is worse for the budget. Its required times include the clock reconvergence credit. The worst
figure of each port group over the four copies, in the functional mode (the shift sessions give
the same figures):

.. list-table::
   :header-rows: 1

   * - Ports
     - Way
     - Max at SS (ps)
     - Budget
     - Min at FF (ps)
     - Budget
   * - ``req_*`` but ``req_credit``
     - in
     - **506.5** (copy 1, ``req_beat[186]``)
     - 200
     - 65.0
     - 20
   * - ``req_credit``
     - out
     - **151.3** (copy 1)
     - 100
     - 2.9
     - 0
   * - ``rsp_valid``, ``rsp_port``, ``rsp_desc``
     - out
     - **410.4** (copy 0, ``rsp_port[1]``)
     - 350
     - **-25.5** (copy 1, ``rsp_desc[14]``)
     - 0
   * - ``rsp_credit``
     - in
     - 433.5
     - 450
     - 64.0
     - 20
   * - ``release_*``
     - out
     - 155.5
     - 200
     - **-14.6** (copy 1, ``release_done``)
     - 0
   * - ``ecc_inject``
     - in
     - 316.2
     - 325
     - 74.9
     - 20
   * - ``ecc_*`` outputs
     - out
     - 138.5
     - 225
     - **-27.3** (copy 3, ``ecc_corrected[0]``)
     - 0
   * - ``rst_n``
     - in
     - **483.6** (copy 2)
     - 325
     - 144.2
     - 40
   * - ``scan_in``
     - in
     - **778.8** (copy 1, ``scan_in[0]``)
     - 725
     - 26.9
     - 0
   * - ``scan_out``
     - out
     - 721.4
     - 850
     - 35.7
     - 0

``scan_en`` is held constant and ``test_mode`` is read nowhere in the partition, so neither is
timed, nor are ``rsp_desc[87:86]``, which the top does not read. In this run the check fails 14
groups of the copies at SS and 8 at FF. The top's crossbar register for copy 1 launches
``req_beat[186]`` at 467 ps and reaches the pin field through four repeaters, where the budgets
document plans it beside the field. The reset and credit paths carry more buffers and an OR3 than
that document allows for. The hold misses of the outputs come from strip and band registers whose
clock arrives later than the copy's mean. The flat timing still passes in every session, because
the partition's own paths have slack beyond their budgets, but one partition implementation is
then not known to hold in all four placements. The top was built against the partition of 05:00.
On that pair a first version of this check (before the reference fix) gave the same groups at SS
with smaller misses (``req_*`` 482.3 ps, ``rst_n`` 455.8 ps) and 3 groups at FF
(``ecc_*`` -9.5 ps).

``make flat-budget-negative`` reads ``tests/cases/flat_budget_tight.toml`` instead, and the check
fails on it at SS and FF:

.. code-block:: text

   FAIL flat budget func SS u_bank_group0 ecc_* output max: 123.4 ps at ecc_uncorrected[2], budget 50.0 ps
   FAIL flat budget func FF u_bank_group0 req_* input min: 65.0 ps at req_beat[58], budget 500.0 ps

What was not checked
--------------------

The sign-off run writes one extraction for all corners (ASAP7 has one rule set), so the FF
sessions use the same wires as SS. TT was not timed. The top and partition runs above do not
belong together, so the budget misses must be read again on the next pair of whole sign-off runs.
The flat check of a trial (``make flat-timing-trial``) was not rerun, only its negative case.

Budgets from the built top and the release run
-----------------------------------------------

The budget misses above were read again on the layouts of runs 29 to 31, and the partition's
budgets were taken from the built tops (budgets document, section Budgets from the built top).
Shift mode is now held to the minimum budgets only, since its maximum budgets are shares of the
functional cycle. On the release run, a clean ``make signoff`` at commit 245ca0a whose two whole
sign-off runs passed, every session passes with every loaded net extracted and all 40 port groups
of the four copies within their budgets:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
     - Drivers without parasitics, loaded
   * - func SS
     - 33.3
     - 28.3
     - 1,907, 0
   * - func FF
     - 318.3
     - 9.9
     - 1,907, 0
   * - shift SS
     - 583.2
     - 28.3
     - 1,907, 0
   * - shift FF
     - 840.5
     - 9.9
     - 1,907, 0

The worst paths of each session are excerpted in ``runs/flat_timing_paths.txt``.
