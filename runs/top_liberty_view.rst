Top timing views against the sign-off timer
===========================================

In the release run of 1.0 the view check rejected the top's Liberty views. They were tighter than
OpenSTA's timing of the top's own netlist and parasitics at every corner, never looser:

.. code-block:: text

   FAIL liberty cst_top SS: hold of ahb_haddr[6] is 45.5 ps in the model and 56.3 ps in the netlist, the model tighter
   FAIL liberty cst_top SS: 20 port figures differ by more than 5.0 ps or are missing
   FAIL liberty cst_top TT: 13 port figures differ by more than 5.0 ps or are missing
   FAIL liberty cst_top FF: 3 port figures differ by more than 5.0 ps or are missing

The partition's views, written by the same script, agreed within 0.5 ps.

Cause
-----

Both timers were given the handed-off netlist, its SS parasitics and the top's constraints without
input drivers, and asked for the hold path from ``ahb_haddr[6]``. The router's timer ends at
``u_reg_slave.pending`` with 45.5 ps, OpenSTA at ``u_reg_slave.data_write`` with 56.3 ps. On the
same path to ``pending`` the two agree to 0.01 ps up to the last gate, an ``AO32x1`` whose inputs
``A2`` and ``A3`` are both driven by net ``_23959_``:

.. code-block:: text

   router's timer
          12.90    0.05   93.56 v _38504_/A2 (AO32x1_ASAP7_75t_R)
   0.46   10.04   19.32  112.89 v _38504_/Y (AO32x1_ASAP7_75t_R)
                          45.54   slack (MET)

   OpenSTA
          12.90    0.05   93.56 v _38504_/A2 (AO32x1_ASAP7_75t_R)
   0.46   12.03   32.76  126.33 v _38504_/Y (AO32x1_ASAP7_75t_R)
                          59.58   slack (MET)

The kit's Liberty gives ``A2`` to ``Y`` four arcs: three with a ``when`` condition and the same
``sdf_cond`` (``A1 & A3 & B1 & ~B2``, ``A1 & A3 & ~B1 & B2``, ``A1 & A3 & ~B1 & ~B2``) and one
default arc without a condition. Each describes ``A2`` switching alone while the other inputs hold
still. OpenSTA reads all four and takes the fastest for a hold path, the ``A1 & A3 & ~B1 & ~B2``
arc (34.5 ps at its own slew and load in its delay report, 32.8 ps on the path). The router's timer
counts gate inputs that carry one net as switching together, and its delay report says so
(``Inputs that switch together``). With ``A2`` and ``A3`` falling at once it gives 19.3 ps, below
every entry of the cell's tables near that slew and load (about 34 ps), so this is not an arc that
the kit's Liberty supports. The timing model is written by that timer, so it carried the faster
figure into every port whose early path runs through such a gate. In the partition no port's
shortest path does, which is why its views agreed.

Fix
---

The router's timer can time the inputs one by one (a setting of its own, in the hook that the
view script sources before writing the model). On the same database it then gives 32.8 ps through
``_38504_`` and 56.28 ps at ``ahb_haddr[6]``, against OpenSTA's 56.29 ps. The views are still
written by the router, because only the switch differed. The flow's own timing and repair keep the
default, which only makes hold repair more cautious.

Views of layout run 33 written again, checked by the unchanged check with its 5 ps tolerance:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before: figures over 5 ps
     - Before: largest difference
     - After: figures over 5 ps
     - After: largest difference
   * - SS
     - 20
     - 10.8 ps, model tighter
     - 0
     - 0.8 ps (hold of ``sc1_req_ready``)
   * - TT
     - 13
     - 7.4 ps, model tighter
     - 0
     - 0.9 ps (setup of ``scan_out[0]``)
   * - FF
     - 3
     - 5.5 ps, model tighter
     - 0
     - 0.5 ps (setup of ``scan_out[1]``)

The release run of 1.0.1 (layout run 34, ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of a2ae7f8) wrote the views of both levels with the hook and checked them. All six Liberty
checks passed: the top within 0.8, 0.9 and 0.5 ps at SS, TT and FF, the partition within 0.5, 0.3
and 0.2 ps, as before. The check and its 5 ps tolerance are unchanged, and so is its negative
case, a partition view with every setup figure 20 ps longer, which was not run again.
