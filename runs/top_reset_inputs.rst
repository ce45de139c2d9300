Top placement stopped on the reset inputs
=========================================

The first top placement on the committed netlist stopped at its checks with two unconstrained
endpoints, the first stages of the reset synchronizers:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_core_reset_sync.u_sync.meta$_DFF_P_/D
     u_fabric_reset_sync.u_sync.meta$_DFF_P_/D

The constraints bound ``core_rst_n`` and ``hresetn`` with ``set_max_delay -ignore_clock_latency``
and drop their hold check, but give them no input delay. On the netlists of the draft RTL a timing report found
the bounded path (1,075.8 ps of slack), yet the check of the setup still counts a register input that only an
unclocked port reaches as unconstrained. With an input delay of 0 on each reset against its own
clock (``core_clk`` and ``hclk``), added ahead of the bound, a scratch copy of the constraints
leaves no unconstrained endpoint, and the bound still applies. That change belongs to the
constraints and was not made here.

Apart from that check the placement is sound: setup slack 64.1 ps, hold 13.2 ps with ideal clocks,
and a global route of a copy asks for at most 116% of the easy fill in one spot, 56 tracks over
115% in all. The worst paths are the register core's error counters, 19 to 23 cells deep, fed from
the bank groups' ECC reports in the band.

The netlist was synthesized before the partition's views existed, so the top's synthesis saw the
partition as a box without timing. The run is to be repeated on a netlist synthesized with the
views.
