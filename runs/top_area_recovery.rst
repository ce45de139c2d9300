Area recovery of the top
========================

Release 1.0 left the top at 23,840 synthesized cells, close to its ceiling of 24,000, and release
1.1 had to bring it to 22,000 or less without changing what the ports show. The runs below are
syntheses of the top alone (``make synth-cst_top`` with the partition's release 1.0 SS view from
the release build), and no layout was run.

Census
------

The top held 9,223 registers. Its 5,735 inverters were the larger surprise: the kit's flops have
an inverted output only, and synthesis keeps every register at the RTL's polarity, so a register
whose loads want the true value gets an inverter behind it. Counted in the netlist of the baseline
run, these were the groups that hold a flit, a beat or a descriptor held by another register as
well.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 18 16

   * - Registers
     - Count
     - Inverter behind
     - Inverter in front
     - Decision
   * - Ingress main flits
     - 4 x 257
     - 1,028
     - 0
     - kept
   * - Ingress skid flits
     - 4 x 257
     - 1,027
     - 7
     - kept
   * - Ownership stage flits
     - 4 x 262
     - 18
     - 1,020
     - held inverted
   * - Crossbar outputs
     - 4 x 267
     - 1,068
     - 1,004
     - kept
   * - Receive FIFO entries
     - 2 x 1,520
     - 0
     - 0
     - kept
   * - Arbiter stages
     - 4 x 96
     - 0
     - 0
     - kept
   * - Port output registers
     - 4 x 96
     - 384
     - 0
     - kept
   * - Queue read buffers
     - 4 x 96
     - 0
     - 0
     - removed

The ingress pairs, the receive FIFO entries and the ownership stage's capacity are fixed by the
interface. The crossbar output register stays because the path from the ownership stage through
the grant and the data select already ends about 740 ps after the clock in the synthesis
estimate, before any wire, and the partition's ``req_*`` budget gives the top 600 ps. The arbiter
stage ends the top's deepest path before repair (-80.5 ps at ideal clocks in the baseline) and is
the source of the two queue writes.

Changes
-------

Commit d99c727 lets a queue read start only while the port output register is empty and lands
both decoded words in it, so the read buffers go. Commit 31ae866 has the ownership stage hold the
complement of its flit. The ingress register's inverted output then loads the stage directly, and
the stage's inverted output is the true value that the crossbars select, so the inverters behind
the ingress main flits and in front of the crossbar outputs go.

The read buffer was also a place that the interface's back-pressure table did not list. The old
strip read a queued descriptor into it even while the port stalled, so a stalled port held one
descriptor more than the table says. The stalls run now takes 33 operations while port 0 is
stalled, against 34 before, and every check of the run passes.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - Run
     - Cells
     - Registers
     - Inverters
     - Setup margin
     - Latest path
   * - Baseline, commit dfe9b27
     - 23,840
     - 9,223
     - 5,735
     - 5 ps
     - ownership stage valid to a crossbar's lock port
   * - Read buffers removed, d99c727
     - 23,553
     - 8,835
     - 5,847
     - 4 ps
     - west strip arbiter stage valid to the queue write data
   * - Ownership stage inverted, 31ae866
     - 21,426
     - 8,835
     - 3,718
     - 0 ps
     - east strip queue write to the queue write data

The setup margin is the synthesis estimate of the layout. The queue write path at the end of the
table runs through the 48-bit encoder and was not changed. It moves by a few picoseconds from run
to run, and in release 1.0 the routed top closed with 78.5 ps at SS.

One other variant was synthesized outside the repository and not taken. Holding the crossbar
outputs inverted as well gave 21,373 cells, 53 fewer, but the crossbar registers would then drive
the partition pins without an inverter, which the minimum input budget of 20 ps counts on. Without
the inverted stage, the read buffers alone do not reach the target.

Checks
------

On commit 31ae866 the 12 runs of ``make sim`` and of ``make sim-four-state`` pass, and so does
``make four-state``. The latency run prints 21 cycles for all 16 pairs and the workload run 500
operations per 1,000 cycles. ``make model MODELS=cst_protocol`` passed after the model's
queue read was changed to match (6,823,058 states in 93 s). The sign-off command's lock, design,
bench, coverage and mutant checks with the main bench alone (the committed configuration without
its extra bench) caught 28 of 30 mutants and 20 of 20 control mutants, and covered 988 of 990
lines and 358 of 361 branches. The survivors are the two of release 1.0, the frame decoder column
reached only by the bank backdoor and bit 13 of the register read data.

Not run: the layout flow of the top, the equivalence check of the new netlist, the gate-level
runs, the scan shift simulation, flat timing, the pipeline model and anything of the partition,
which did not change.
