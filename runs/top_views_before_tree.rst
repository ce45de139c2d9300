Top clock tree on the partition's placed views
==============================================

The first clock tree of the top was built with the partition's LEF and Liberty written from its
placement (``3_place.odb``), before the partition had a tree of its own. The tree of ``core_clk``
came out ten times too slow:

.. code-block:: text

   [INFO CTS-0102]  Path depth 4 - 109
   [INFO CTS-0901]  Latency 2142.2 - 2633.3 ps, skew 491.0 ps, largest slew at a register 4766.3 ps
   [WARNING CTS-0915] ... The worst is at clknet_leaf_0_core_clk: slews of 4766 and 3652 ps

The leaf net with the 4.8 ns slew drives the four partitions' ``core_clk`` pins. Without a tree
inside the partition, its timing view gives that pin the load of the whole unbuffered clock net,
about 8,600 register clock pins, and each partition pin then loads the top's tree like a few
thousand registers.

The views are now written from the partition's clock tree stage (``4_cts.odb``), with propagated
clocks, so that the clock pin drives one buffer and the view carries the partition's insertion
delay. The top then balances its registers against the partitions' own latency.

.. list-table::
   :header-rows: 1

   * - Views from
     - Latency (ps)
     - Largest slew (ps)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Partition placement
     - 2,142 to 2,633
     - 4,766
     - -2,455.9
     - -1,423,494.8
     - -1,035.3
   * - Partition clock tree
     - 197 to 461
     - 45
     - -52.8
     - -2,353.9
     - 16.5

The second run still failed its checks. Its worst paths start at ``test_mode``, whose 445 ps input
budget in the flow's constraints reaches the register slave through the reset multiplexers, a path
that the functional mode holds constant. After the tree the constraints also leave 190 input pins
that drive nothing (the reserved lane bits of ``scN_req_data`` and unused AHB bits) as unconstrained
endpoints. Both belong to the constraints, and neither was changed here. The top's skew between its
own registers and the partitions (264 ps across the tree) was not examined further.
