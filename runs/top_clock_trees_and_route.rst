Clock trees and routing of the top
==================================

The top was taken from its placement to GDS on the netlist synthesized after the reset
synchronizers lost their test-mode bypass (23,841 cells, 9,223 registers), with the views of the
routed partition (138.94 x 102.06 um). From the clock trees on, every stage timed and repaired it
at SS and FF together, each corner with the partition's view of that corner.

Each queue macro's ``wclk`` and ``rclk`` are driven by a clock gate of its strip, the only load of
that gate. The tree script took every macro clock pin off its net before the tree and hung it on
the nearest leaf afterwards, so the write and read clocks of the queues would have lost their
enables. It now takes off only a pin that hangs on a clock port itself, and checks each queue clock
pin after the tree. On this netlist no pin is taken off:

.. code-block:: text

   Clock tree: 0 of 4 queue clock pins taken off a clock port, the others stay on their gates
   Clock tree: g_strip\[0\].u_strip.u_queue.u_macro/wclk on cell {g_strip\[0\].u_strip.u_write_gate.u_icg}, from core_clk

The tree builder balances the partitions by the insertion delay of their views (192 to 242 ps at
SS, 114 to 148 ps at FF). With the views' internal latency counted, the top's registers and the
partitions' registers lie between 349 and 440 ps at SS and between 210 and 264 ps at FF, derates
included, on the first routed layout (378 to 482 ps and 223 to 281 ps on the final one). The
worst paths into and out of the partitions kept 125 ps of setup at SS and 22 ps of hold at FF
after the trees.

The first timing run of sign-off on the routed top passed every slack, clock and constraint item
but one:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 293 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn

``buffer_ports`` had put a buffer on ``hresetn``, and setup repair after the tree took it out,
since its only load is the first stage of the fabric reset synchronizer. The top's repair script
now marks the buffer at every port as not to be touched before it repairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - DRC
     - Sign-off timing
   * - Port buffers free
     - 52.4
     - 12.5
     - 0 (117%)
     - 0
     - slack passes (67 ps setup, 11.7 ps hold); ``hresetn`` unbuffered
   * - Port buffers kept
     - 71.3
     - 10.7
     - 0
     - 0
     - not run; ``hresetn`` buffered in the final DEF

Figures are the flow's own, with its extraction, and the flow's constraints (scan controls free).
Hold repair keeps 10 ps in hand until routing and 5 ps after it, and added about 5,500 hold
buffers over the stages, most of them on scan inputs between neighbouring registers. That share
was not examined further.
