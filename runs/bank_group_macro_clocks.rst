Macro clocks on the register tree
=================================

The first sign-off run of the power check on a routed partition failed before it measured
anything, because the workload went wrong on the final netlist:

.. code-block:: text

   error run: the workload test=workload fails on the final netlist: BENCH FAIL, after:
   ERROR: cycle 131: port 0 bank group 0: expected kind 3 cause 0 slot 4 mask ffffffff
   pc d664ed00 record 2e18 depth 198, seen kind 3 cause 0 slot 4 mask 55555550 pc 00000000

The same run passes on the RTL. In the netlist that sign-off simulated, the clock pins of banks 0
and 2 sat on the gated clock of ``u_banks.u_read_gate``, and banks 1 and 3 and the table's register
file on other gated branches, while synthesis had clocked all five macros from ``core_clk``
directly. The flow takes the macros' clock pins off the net before the tree is built and joins each
to the nearest leaf afterwards. It chose that leaf among all nets that trace back to the
``core_clk`` port, and it traced through clock gates too, so a macro could land behind a gate that
its own logic never opens.

Each pin now keeps what it was on before the tree: the port or the clock gate that its net comes
from through buffers and inverters alone. It goes back only to a leaf with the same origin, and a
gate that clocked macros alone gets its pins back on its own net. The leaf is also chosen by the
register nearest to the pin, not by where the leaf's buffer stands, which had hung banks 1 and 3 and
the table on one long leaf across the top of the die.

That layout then failed sign-off's clock check: the slew at the registers' clock pins at TT reached
126.7 ps against 60, at 70 of 7,995 pins, the worst at
``u_reconv_table.write_word_earlier[45]``. A macro's clock pin loads 25 fF, as much as about fifty
registers, and the leaves that took one or two of them could not keep their edges. Each macro pin
now gets a buffer of its own, a copy of the chosen leaf's buffer driven from that buffer's input,
so that the leaf keeps its load and the macro is clocked at the leaf's level.

.. list-table::
   :header-rows: 1

   * - Leaf chosen by
     - Workload on the final netlist
     - Macro clock latency at SS (ps)
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
   * - nearest leaf buffer, any branch
     - fails at cycle 131
     - not measured
     - 31.3
     - 7.6
   * - nearest leaf buffer, same origin
     - not run
     - 247 to 365
     - 28.7
     - 8.5
   * - nearest register, same origin
     - passes (9,487 ns)
     - 258 to 344
     - 28.4
     - 7.1
   * - own buffer beside the nearest register
     - passes
     - 217 to 267
     - 22.8
     - 6.4

Latencies are the early to late arrivals of the macros' clock pins on the flow's extraction; the
registers' tree runs from 225 to 242 ps at placement. The last row also carries the 6 ps hold
margin of the run record "Hold margin of the bank group". With the buffers, sign-off reads a
clock-pin slew of 28.6 ps at TT, and the hold buffers in front of the macros' inputs fell from
379 to 95, because the macros no longer take their clock up to 100 ps after the registers.
