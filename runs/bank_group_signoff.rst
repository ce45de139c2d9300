Sign-off of the routed bank group
=================================

The whole sign-off command ran once on the routed partition of the flow's runs 20 to 24
(``signoff run signoff/cst_bank_group.toml -j 4``), in 16 minutes:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 978 s
           fail pending/*: nothing fails under the pending row cst_bank_group:mutants: remove the row
           note: survivor 17 (all): rtl/cst_bg_output.sv:133: reset_release stuck at 1 as the
           condition of 'if (reset) begin', in the logic of u_output.rsp_desc
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cst_bank_group: run once with --record, and commit it
   figures: ... power_mw=37.484 period_ns=1.111 setup_slack_ns=0.062014 hold_slack_ns=0.006322
   SIGNOFF FAIL cst_bank_group (not signed off): 26 passed; failed: mutants; open: record;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check of the layout, the decks and timing passed. The one failure is a row of the open list:
the mutants now pass, so their row goes. The record check stays open, because runs/signoff.csv
can only be written by a run with ``--record``, which this run was not.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - The flow's own reading
   * - Setup slack, functional, SS / TT / FF (ps)
     - 62.0 / 127.5 / 151.9
     - 42.1 at SS (scan controls held low)
   * - Hold slack, SS / TT / FF (ps)
     - 21.4 / 12.8 / 6.3
     - 21.4 at SS, 6.4 at FF
   * - Clock latency, skew, port skew at SS (ps)
     - 218.9, 21.9, 11.2
     - tree built with 17.2 ps of skew
   * - Clock-pin slew at TT (ps)
     - 28.6
     -
   * - Router violations, DRC violations
     - 0, 0 (17,695 markers of rules that stock blocks break)
     - 0
   * - Static drop
     - 0.56% (3.95 mV, at the table's register file)
     -
   * - Power on the workload (mW)
     - 37.5, 32.2 of it in the macros
     -
   * - Cells placed, utilization
     - 30,294, 59.0%
     - 32,120 with taps, 59.0%

The workload ran on the final netlist at 500 wave operations per 1,000 cycles with a return latency
of 21 cycles. Drop and power rest on the macros' typical-only views and on the power that the
specification assumes for them, and paths through the macros on their typical timing, so those
figures are estimates. The deck ran on 36 of the die's 154 windows of 10 um. Nothing was timed flat
with the top.
