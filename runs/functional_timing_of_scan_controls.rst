Functional timing of the scan controls
======================================

The flow times both levels with ``scan_en`` and ``test_mode`` free, so that the shift paths get
hold repair. On the netlists made again from the RTL after its first fixes, the top's clock tree
stage then read a miss of 52.7 ps, and every failing path started at ``test_mode``:

.. code-block:: text

   -52.7  test_mode  u_reg_slave.hrdata[12]$_DFFE_PP_/D   9  (163.0, 0.7) .. (165.6, 46.8)
   -52.1  test_mode  u_reg_slave.hrdata[13]$_DFFE_PP_/D   9  (163.0, 0.7) .. (165.8, 45.5)

``test_mode`` enters at the south pins with the 445 ps budget of the flow's constraints and
reaches the register slave's read data through the reset multiplexers. The functional mode holds
it at 0 and the shift mode runs at 100 MHz, so neither mode has this path at 1.111 ns. The timing
report of every stage now also times the functional case, with both controls held low, and lists
its worst paths. The miss with the controls free stays in the table, because the flow repairs
against it.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS, controls free (ps)
     - WNS, functional (ps)
     - Worst functional path
   * - Partition, placement
     - 66.9
     - 68.0
     - ``u_splitter.split_buffer`` to ``u_splitter.leader_key[44]``, 23 cells
   * - Partition, clock tree
     - 27.8
     - 27.8
     - ``u_banks.read_register[99]`` to ``u_splitter.g_buffer[0].buffer_first_key[53]``, 16 cells
   * - Top, placement
     - 70.7
     - 70.7
     - ``sc3_rsp_ready`` to ``g_strip[1].u_strip.g_group[3].u_fifo.count[2]``, 12 cells
   * - Top, clock trees
     - -52.7
     - 59.3
     - ``sc1_rsp_ready`` to ``u_bank_group1/rsp_credit[0]``, 8 cells

The top's worst functional path after the trees runs from the ``sc1_rsp_ready`` pin on the west
edge (0.7, 104.6 um) through 8 cells to the response credit input of the north-east partition
(239.9, 220.1 um), about 350 um of wire with no register between. It meets the clock with 59 ps to
spare, but it is the one path that crosses the die in a cycle, and a register in the west strip
would shorten it. In the partition the worst paths after the tree run from the registered read
data of bank 1 through the SEC-DED decoder to the splitter's first-key registers, 65 um away.
