Top placement stopped on the reset inputs
=========================================

The first top placement on the committed netlist stopped at its checks with two unconstrained
endpoints, the first stages of the reset synchronizers:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     u_core_reset_sync.u_sync.meta$_DFF_P_/D
     u_fabric_reset_sync.u_sync.meta$_DFF_P_/D

The constraints bound ``core_rst_n`` and ``hresetn`` with ``set_max_delay -ignore_clock_latency``
and drop their hold check, with no input delay, as the sign-off rules ask of asynchronous inputs.
A timing report finds the bounded path, yet the timer's setup check counts a register input that
only an unclocked port reaches as unconstrained. The sign-off constraint check, run early on the
same netlist, passes these ports and notes them:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 39 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, hresetn

The flow's check was therefore stricter than sign-off. It now passes an endpoint of that list when
a bounded path reaches it, and an input port that drives nothing (after the clock tree the timer
lists the dropped lane bits of ``scN_req_data`` and unused AHB bits too). An output without a
delay still fails it, as a test with the budget of ``req_credit`` removed showed.

.. list-table::
   :header-rows: 1

   * - Check
     - Stage reached
     - WNS (ps)
     - Hold (ps)
     - Tracks over 115%
   * - Timer's list as it stands
     - placement, stopped
     - 64.1
     - 13.2
     - 56
   * - Bounded and unloaded endpoints passed
     - placement
     - 74.1
     - 40.1
     - 3

The second run also read a netlist that synthesis had made again in the meantime, so its timing
differs from the first by more than the check.

After the clock trees the top misses setup by 38.9 ps. Every failing path starts at ``test_mode``,
which the flow's constraints leave free with a 445 ps input budget, and runs through the reset
multiplexers to the register slave's read data, 9 cells deep, from the south pins (163.5, 15.8 um)
into the band (164, 60 um). The functional mode holds ``test_mode`` at 0, so these paths bind the
shift mode only, at 100 MHz. The tree of ``core_clk`` reaches the partitions 160 ps and the top's
registers up to 432 ps after the root, and the timer puts the top's registers 105 ps apart. That
spread is not yet examined.
