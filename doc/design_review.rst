Design review of tipperary-cst
==============================

The architecture plan was reviewed before any design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases through it step by step,
first in ordinary operation, then at the limits, on errors and mode changes, and last against the
area, pin counts and budgets, and reported only faults that they could show with a failing case.
These are DR-1 to DR-13. A second set of cases, R2-1 to R2-4, came from a later reading of the plan
and the requirements, with nothing run. The area recovery of release 1.1 was reviewed once more,
against the budgets and the floorplan arithmetic of the 1.0 layouts, which gave AR-1 to AR-5. The
spare cells and the metal-only ECO of releases 1.2 and 1.2.1 were reviewed once before the work,
against the requirements, the plan, the 1.1 project, the sign-off command's guidance on frozen
layouts and the kit's libraries, which gave ECO-1 to ECO-5. The top's next base of release 1.3,
which takes 1.2.1 into the sources and plans the band's buses, was reviewed once before the work,
against the requirements, the plan, the 1.2.1 project with its census of the band's tracks, and
the sign-off command's guidance on locks, records and closing, which gave BP-1 to BP-5. The
coupling estimate and the spare reach of release 1.3.1 were reviewed once before the work,
against the requirements, the plan, the 1.3 project, the locked limits, the sign-off command's
timing guidance and the timer's parasitic reader, which gave CX-1 to CX-5. The partition's margin
under the coupling estimate and the top laid again on it, release 1.4, were reviewed once before
the work, against the requirements, the plan, the 1.3.1 project with its estimate, flat timing,
floorplan and spare scripts, budgets and records, and the locked limits, which gave PM-1 to PM-5.
Row CX-6 was found in the same release, on the estimate itself. The repair of the top's own paths
under the estimate, release 1.5, was reviewed once before the work, against the requirements, the
plan, the 1.4 project (its estimate and credit, the repair stage under the estimate, the top's
constraints and clock scripts, the integration notes, the bus plan and the records) and the locked
limits, which gave TC-1 to TC-5. Every fix below is part of "Specification of tipperary-cst" and "Interface of tipperary-cst".

Testbench runs are named by their plusarg. The message model (``model/cst_protocol.m``) and the
pipeline model (``model/cst_bank_group.m``) are the Murphi models that ``make model`` runs. Layout
runs are numbered as in "Layout runs", and the floorplan check is ``make check-floorplan``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Port 0 sends a RETURN with hold set and many groups, then RELEASE on the same slot. The slot
       was freed at once, so a CLAIM from port 1 cleared it while port 0's groups were still in the
       table, and they allocated entries in port 1's new slot. The RELEASED descriptor also left
       ahead of the RETURN's first group.
     - high
     - The ownership table has a releasing state, and every operation to a releasing slot is
       refused. The slot is freed only when the bank group reports that its RELEASED descriptor
       has left. One in-order output sequencer serves each bank group.
     - ``+test=ownership``, ``+test=random`` (seeds 1 and 2), message model
   * - DR-2
     - A RETURN of two or more groups is followed by a RETURN to the same bank group. Quad 0 of the
       second overwrote the only frame buffer while the first was still being split, and a later
       group left with the wrong PC.
     - high
     - Two frame buffers. A RETURN never writes a buffer that still holds unsplit frames, and one
       of more than 8 groups holds its buffer longer.
     - ``+test=split``, ``+test=workload``, ``+test=stalls``, pipeline model
   * - DR-3
     - A RETURN with hold set whose groups hit parked entries needs a read and a write of the
       single-port table macro for every group, two accesses a cycle.
     - high
     - The table uses fakeregfile_32x46 (1R1W, write mask). Group k+1 reads while group k writes,
       with forwarding from the write to the read.
     - ``+test=split`` (hold RETURNs with 8 hitting groups back to back), ``+test=reconverge``
       (one continuation in adjacent groups of back-to-back RETURNs), ``+test=overwrite``, pipeline
       model
   * - DR-4
     - RETURN A (hold set) allocates continuation Y in a late group. RETURN B (hold clear) to the
       same slot matched early, missed Y and resumed its own lanes alone, leaving A's lanes parked
       for good.
     - high
     - No group is matched early. Every group passes the table stage in order and sees the
       updates of every earlier group.
     - ``+test=reconverge`` (including a tag freed by one group and missed by the next), pipeline
       model
   * - DR-5
     - Two stalled ports of one side receive descriptors in the same cycle, but the queue pair had
       one write port and the bank groups could not be stopped. A bypassing descriptor could also
       overtake queued ones.
     - high
     - One queue macro for each side, in the port strips. The bank groups are held back by the
       strip (by credits since R2-2). A descriptor bypasses only while its port's queue is empty.
       A sub-core never makes ``rsp_ready`` wait for ``req_ready``.
     - ``+test=stalls``, message model
   * - DR-6
     - A core reset arrives while a gated ingress register holds a valid header. The gate stayed
       shut, the stale header survived the reset, and the next operations' flits were misframed.
     - high
     - ``cst_clock_gate`` opens while reset is asserted, and the minimum reset length counts the
       gate.
     - ``+test=resets`` (core reset with a held ingress flit), the ports checked quiet from the
       third edge of every core reset to the third after it, the partition pin monitor of
       ``make sim``, four-state simulation after the minimum reset
   * - DR-7
     - An AHB-Lite read of a core-domain count waits for its handshake when the core reset asserts.
       The fabric side never learned of it and held ``ahb_hreadyout`` low.
     - high
     - The core reset is synchronized into ``hclk``. Register accesses then end with ERROR and the
       handshake is abandoned. The core side acts on a request only after it has seen the request
       low. The depth limits are held in the core domain.
     - ``+test=resets`` (register accesses during a core reset, core reset in every cycle of a
       register write and read)
   * - DR-8
     - The kit's RAM model ORs each write into the stored word, so a push, pop and push at one
       level read back the OR of two frames and gave a false ECC error.
     - high
     - The project writes its own models of all three macros, with overwrite under the write
       mask.
     - ``+test=overwrite`` on the RTL, and on the partition's synthesized and final netlists in its
       whole sign-off run, ``+test=ecc`` of ``make sim`` (every stored bit inverted after its
       write and read back corrected)
   * - DR-9
     - A CALL in which some lanes are full and others exceed the depth limit gave one error
       descriptor with one cause, so the sub-core could not tell the lanes apart.
     - medium
     - The error descriptor's mask field holds the lanes of the first cause and its PC field
       those of the second.
     - ``+test=errors``
   * - DR-10
     - The 48 um band carried about 1,600 wires across its centre cut on M4 and M6, against about
       1,235 usable tracks, and a taller band broke the 1.2:1 outline.
     - high
     - The reserved lane bits are dropped at the port register, the band is sized by global route
       (about 56 um), and port strips at the west and east edges widen the die to about
       312 x 260 um.
     - Layout run 12 (band of 56.16 um, no congested gcell in the global route), floorplan check
   * - DR-11
     - The queue pair (16.7 x 28 um) sat in the band and blocked M1 to M4 over most of its height,
       where the cut is tightest.
     - high
     - One queue macro for each side, in the port strips.
     - Floorplan check (queues in the strips), layout runs 4 and 12 (no overflow, no congested
       gcell)
   * - DR-12
     - The partition outline was sized at 56% on the area before scan. Scan flops, the second frame
       buffer, the larger 32x46 macro, taps, the clock tree and hold buffers would take it to
       about 64%.
     - medium
     - The outline is sized on the area after the scan swap, with 5% for taps, clock tree, hold
       buffers and repair, to about 138 x 99 um.
     - Floorplan check, layout runs 20 to 24 (56.1% after placement, 59.0% after routing)
   * - DR-13
     - The bank address called the stack position "depth", which clashed with the 8-bit recursion
       depth.
     - low
     - The stack position is called its level.
     - "Interface of tipperary-cst", section Frames
   * - R2-1
     - One stall of ``rsp_ready`` under load. Bypass was allowed only with the queue empty, and the
       queue drained at one word a cycle while descriptors kept arriving, so the port stayed at a
       quarter of its throughput and never recovered.
     - high
     - Once ``rsp_ready`` returns, the port's queue is no longer written. Its descriptors stay in
       the receive FIFOs, held by the credits, until the queue and its read stages are empty, and
       then the bypass resumes.
     - ``+test=stalls`` (full rate after a stall under full load), message model
   * - R2-2
     - The FIFO that covered the registered response ready sat at the sending end. After ready
       fell, about three more descriptors arrived from each losing bank group and were lost.
     - high
     - A receive FIFO of 4 descriptors for each bank group in each port strip, and response
       credits. A bank group sends only with a credit for the side.
     - ``+test=stalls`` (including 48 refused operations to one bank group while their port is
       stalled), message model
   * - R2-3
     - Back-to-back 8-group RETURNs on one bank group. With two frame buffers, a RETURN waited for
       a free buffer before reading, so two RETURNs took 19 cycles, and the workload reached 421
       operations per 1,000 cycles instead of 500.
     - high
     - The next RETURN starts its reads before its buffer is free. Decoded quads wait in landing
       registers after the decoders, and reads stall until the buffer frees.
     - ``+test=split`` (8.00 cycles per RETURN), ``+test=workload`` (500 per 1,000 cycles),
       pipeline model
   * - R2-4
     - A fabric reset during a register write. The synchronized ``hresetn`` cleared the request's
       address and data while the core side was about to apply them, and a request that started
       after the master's reset carried the reset master's write data. Either could corrupt a
       depth limit.
     - high
     - The write data is taken at the first data-phase edge, and the request starts only once the
       synchronized ``hresetn`` shows the edge after it. The handshake's address, data and direction
       registers have no reset and are held until the acknowledge has returned low. After
       ``hresetn`` the fabric side starts no request until it sees the acknowledge low.
     - ``+test=resets`` (fabric reset and both resets in every cycle of a register write, and a
       fabric reset whose master drives IDLE and zero write data from the fall, in quarter
       ``hclk`` cycles through a back-to-back write's data phase at four clock settings)
   * - AR-1
     - The die's height stacks the channels, two partitions and the band, and its width is 1.2
       times its height. None of these depends on the top's cells, so removing top registers saves
       no die area.
     - high
     - Die area is counted only through the partition's height, the band's height and the
       channels. The top's cells are a target of their own, for room under its cell ceiling.
     - Area census of release 1.0 (candidates), layout runs 38 and 43
   * - AR-2
     - An outline turned to 1.16:1, or a partition routed at 58%, reaches the die target without
       any change of content.
     - high
     - The top's outline is held at 1.19 to 1.21:1, and the partition is sized at 56% and routes
       at no more than 1.0's 57.2%.
     - floorplan check (top outline 1.19 to 1.21:1), layout runs 41 to 43 (partition routed at
       57.31%, then 56.6%)
   * - AR-3
     - The partition's outline is sized from its synthesized cells with growth, so fewer hold or
       repair buffers only lower its routed utilization.
     - medium
     - Partition savings are counted in whole row pairs of synthesized area.
     - Area census of release 1.0 (partition rows)
   * - AR-4
     - Fewer receive FIFO entries than the 4-cycle credit loop, dropping the landing quads, or a
       one-entry ingress would each break the rate of 4 operations every 8 cycles or the
       registered ready.
     - high
     - These structures stay in release 1.1.
     - ``+test=workload`` (500 per 1,000 cycles), ``+test=stalls``, ``+test=split``
   * - AR-5
     - The partition's aspect acts on the die through its height, and the 7.56 um south channel
       over the whole width, about 3,500 um2 of die through the height, was not named.
     - medium
     - The partition is sized at 1.40:1, and the south channel is cut to 1.62 um with its pins
       moved to the middle channel.
     - Area census of release 1.0, layout run 43
   * - ECO-1
     - The change is written into ``rtl/`` and the frozen-layout table into the top's own
       configuration. A clean build then makes its base from the changed RTL, so nothing is left
       to patch, the frozen start is not release 1.2, and the top's ``rtl`` check compares a 1.2
       layout with 1.2.1 RTL.
     - high
     - The RTL, flow scripts and ``signoff/cst_top.toml`` of 1.2 stay as they are, and make
       rebuilds its database from them. The RTL and testbench changes are patches in ``eco/``
       that make applies to a copy in ``build/eco``. The ECO has its own configuration,
       ``signoff/cst_top_eco.toml``, with the top's limits and the frozen-layout table.
     - Release runs of 1.2 and 1.2.1 (``cst_top`` and ``cst_top_eco`` at SIGNOFF PASS, the
       latter with ``frozen``, ``rtl`` and ``equiv``)
   * - ECO-2
     - The new function is tested only in an extra bench, which does not count at a release. The
       locked main bench never writes the new register, so a mutant such as HOLD_OFF stuck at 0
       survives and the top falls below 28 of 30.
     - high
     - The testbench patch only adds a HOLD_OFF run and the model's handling of the register. The
       ECO configuration's design uses the patched main bench, which counts at the release.
     - ``+test=hold_off`` in the patched main bench, mutants of ``cst_top_eco`` in the 1.2.1
       release run
   * - ECO-3
     - The slave holds HREADYOUT low until the core's acknowledge returns, so HOLD_OFF changes
       before the write's transfer ends. A RETURN taken earlier and still in its ingress passes
       the masking stage after the update, and a bench that expects the old value fails.
     - high
     - The interface states the order as for DEPTH_LIMIT: a RETURN taken after the write has
       ended sees the new value, and one taken earlier that has not yet passed the ownership
       stage may see either. The bench tests RETURNs taken after the end, and RETURNs sent before
       the write's address phase on an idle unit.
     - ``+test=hold_off`` in the patched main bench
   * - ECO-4
     - A spare spacing derived from the wire that a spare can drive in 1,111 ps is over 400 um,
       more than the die, so one group per level would qualify, and a fix that far fails the
       320 ps maximum transition.
     - medium
     - The distance, 25 um, comes from the weakest spare's wire within the maximum transition at
       SS and from the setup slack of the paths that a fix enters.
     - Plan, section Spare cells; ``make census`` (farthest cell from a full group)
   * - ECO-5
     - The kit's scan flops have no reset and only an inverted output, and its one flop with a
       reset has no scan input, so a spare flop cannot both leave its output open and sit on a
       chain, nor give a synchronous reset alone.
     - medium
     - Spare flops sit on the scan chains with their output feeding the chain, and each group
       holds one more NAND2 or NOR2 for each flop to build its reset.
     - Scan shift own check on both releases, ``make census`` (reset gates by group), the ECO's
       HOLD_OFF flop with its NOR2 reset
   * - BP-1
     - The lock moves to the patched bench and the sources follow in a later landing, so every
       landing between fails ``lock``. Once ``tb/`` holds ``+test=hold_off``, the CI step that
       applies the testbench patch meets an applied patch and fails, and the 1.2.1 patch script
       stops on a top that already holds RECONV_CTRL.
     - high
     - The lock, the RTL and testbench of 1.2.1, and the removal of the patches, the ECO's
       configuration, make targets and CI step land together. Only the generic metal-only ECO
       stage stays, behind ``make eco-metal``. The README tells how to rebuild 1.2 and 1.2.1 at
       their commit with a lock of its own files.
     - CI of the landing (``lock``, the bench of both levels), ``+test=hold_off`` in the main
       bench, the release run of 1.3
   * - BP-2
     - M6 is 79% used at the band's busiest cut. Each bus family fits the free M6 tracks alone,
       but all four together do not, and the band cannot grow within the 1.1 outline.
     - high
     - One track budget of M2, M4 and M6 at six cuts of the band, over all four families and the
       rest of the traffic, comes before any flow change. The FIFO reads take M6, and the request
       data, the ownership stage and the crossbar data move to M4 and M2.
     - Plan, section Buses of the band; the bus census's cut table on each layout of the record
       Buses of the band (layout runs 48 to 71)
   * - BP-3
     - A repeater distance from the 320 ps maximum transition comes out near the die's width, so
       the plan would predict almost no repeaters with the far loads near the limit. A count
       without hold buffers, or a count or power alone, can fall while the design gets worse.
     - high
     - The distance is the least-delay length of BUFx6f on each layer under a slew target of
       213 ps, and the placed stages sharpen any bus edge slower than 150 ps. Repair buffers,
       planned repeaters and hold buffers are counted together, and fell by 16%. Release 1.3 held
       setup within 10 ps of 1.2.1 and hold at +9 ps or more, but missed three of the figures
       that the fix meant to hold: the top's power (15.8 against 14.7 mW), the families' worst
       slews (144 to 182 against 113 to 116 ps) and the request data's slack (197.1 against
       227.3 ps). They stand in ``tb/pending``.
     - Plan, section Buses of the band; ``make census`` (bus census) on both layouts; the sign-off
       run of release 1.3
   * - BP-4
     - A GDS checksum cannot show the partition unchanged, because the GDS holds a time stamp, and
       a top-only setting in a common script or in a hook that both levels' stamps hash changes
       the partition's stages.
     - medium
     - Top-only steps stand in the top's own scripts (``flow/cst_top/``) and in hooks that only
       the top's stages name. The partition is shown equal by its netlist, LEF, SPEF and Liberty
       checksums against the integration notes, by netlist equivalence against the RTL, and by
       its sign-off figures.
     - Checksums in the record Buses of the band; ``make handoff-check``; the partition's sign-off
       in the release run of 1.3
   * - BP-5
     - ``record`` compares the main figures with the committed record within 2%, and the plan
       moves the top's cell area, wire and power by more, so a release run without a new record
       ends SIGNOFF FAIL.
     - medium
     - The top's record is renewed with ``--record`` on the candidate layout and committed before
       the release run.
     - ``runs/signoff.csv`` of ``cst_top``, the release run of 1.3
   * - CX-1
     - One Miller factor for each session, 2 at SS and 0 at FF, applies to the clock nets too.
       The capture branch then slows as much as the launch branch at SS and gives setup back,
       and speeds up at FF and gives hold back.
     - high
     - Each SPEF is read twice in every session, as late parasitics with the coupling at twice
       its value and as early parasitics without it, so that late paths and late clock branches
       take the first and early ones the second. Clock reconvergence pessimism removal stays on.
       The result is called an estimate at a Miller factor of 2, not a bound.
     - ``make coupling`` and ``make flat-coupling``; the clock nets in each session's
       ``nets.rpt``; plan, section Coupling
   * - CX-2
     - The check fails on any negative slack and gates ``make signoff``, while the paths inside
       the frozen partition may miss the estimate and could only be listed, so no release run
       could pass.
     - high
     - The top's own sessions and the top's and boundary paths of the flat run gate the check.
       Paths that start and end inside one copy are judged apart, listed in ``tb/pending``
       under ``coupling_flat_partition`` and reported by ``make own-checks`` as open.
     - ``make flat-coupling`` (verdict lines inside copies); ``make own-checks``
   * - CX-3
     - Siting the spares after the last stage that adds cells leaves the spare flops off the
       clock tree and the chains, and 1.2's routed top measured 26.6 um, so 25 um routed is no
       earlier requirement.
     - high
     - The spares stay sited at placement. A 7 um margin from 1.3's drift (layout run 72) and
       siting on legal positions (run 78) left cells up to 29.5 and 29.8 um from a group, because
       the later stages put port buffers and repeaters in the band's free rows. The groups now
       cover those rows too and are sited 3 um inside the reach. 25 um on the routed top is a
       target of its own.
     - ``make spare-reach`` on every release; layout runs 72, 78, 80, 81 and 83
   * - CX-4
     - The top's sessions time the copies by their views at nominal coupling, and the coupling
       between a top wire over a copy and the copy's wire beneath is in neither SPEF.
     - high
     - Boundary paths are judged by the flat run. The coupling census reads the routed top for
       its wires over the copies: only ``scan_en`` and ``scan_in[1]`` cross, on M7, which is
       held constant in both modes and timed in shift mode only, with the margin that the plan
       gives against a worst case of the copy's M6 beneath.
     - ``make census`` (coupling census); ``make flat-coupling``; plan, section Coupling
   * - CX-5
     - The budgets left are small: 553 buffers under the cap of 8,210, 0.3 mW of the top's own
       power, M6 at 70% and M4 at 72% at the band's busiest cuts. A cure at family scale took
       2,826 buffers in layout run 48.
     - medium
     - Each fix states its share of the buffers, power and tracks before it is chosen, and
       spacing stays on named nets. The need for a clock rule is decided from the estimate's
       clock nets: the trunk decides, and its coupling comes from wires that cross it, which a
       spacing rule does not reach.
     - Plan, section Coupling; layout runs 73, 79, 82 and 83
   * - CX-6
     - The estimate counted the common clock path twice on hold paths from an input port: the
       timer removes no reconvergence pessimism between an input's reference pin and the capture
       register, so 43.1 ps of the 65.1 ps miss on 1.3.1's worst path at SS lay on wire and
       buffers that one clock edge passes once.
     - high
     - Each hold path from an input whose delay counts from a reference pin gets the late minus
       the early arrival at the last pin that both clock paths share. Every session gives both
       figures, and the top's items are judged on the credited ones. A path whose shared pins
       cannot be found fails the check.
     - ``make coupling-credit-negative``; ``make coupling`` and ``make flat-coupling``; plan,
       section Coupling (the worked path)
   * - PM-1
     - The partition's core was sized from the synthesized cell area, so two more scan flops
       add a site of width and about 17 a row pair, which moves every pin and grows the top's
       die by about 0.8%, and neither the floorplan check nor the record check would notice.
     - high
     - The flow fixes the core at 141.264 x 100.980 um (374 rows of 2,616 sites). The floorplan
       check holds the die at 142.128 x 102.060 um and every pin at its place in release 1.3.1,
       from a pin table written from that release's DEF. Added cells count against the 57.2%
       utilization limit.
     - ``make check-floorplan``; ``make check-floorplan-negative`` (a moved pin); layout runs 91
       to 100
   * - PM-2
     - The flat estimate classed every path that is not inside one copy as the top's, so the
       boundary share of 1.3.1's misses was never measured, and a gate on every boundary path
       might not be met within the release.
     - medium
     - The three-way split of 1.3.1 stands in the plan before the targets: no boundary path
       failed there, so none may stay listed under ``coupling_flat_boundary`` and every boundary
       path gates. The top repairs the paths through the copies' pins under the estimate.
     - ``make flat-coupling`` (three verdicts); ``make flat-coupling-negative``; plan, section
       Coupling
   * - PM-3
     - The partition sited its spare groups at exactly 25 um, and ``make spare-reach`` read only
       the top, so a re-laid partition with cells at 26 um would pass every own check.
     - medium
     - The partition's groups are sited 2 um inside the reach, and ``make spare-reach`` holds the
       routed partition to 25 um as a gate, with a bad-input case of its own.
     - ``make spare-reach``; ``make spare-reach-negative``; layout runs 95 and 96
   * - PM-4
     - The power caps did not add up: four partitions at 38.3 mW and the top's own 16.1 mW make
       169.3 mW, above the 169.0 mW asked for the whole unit.
     - medium
     - The whole unit is held to 169.3 mW.
     - Sign-off power of both levels on the release run; README, Targets and results
   * - PM-5
     - Each copy's ``scan_out`` returns to its own ``scan_in`` through the top's wires, and
       classing a path by the names of its ends counted these links as inside the copy, so a
       miss on the top's wires would be charged to the partition.
     - medium
     - A path is classed by the pins of its data path, and a path through any pin of a copy is a
       boundary path.
     - ``make flat-coupling`` (boundary verdict)
   * - TC-1
     - The credited hold slack of a path from an input is made up below the last clock pin that
       the reference register and the capture register share. On 1.4's worst path at SS the
       spread at ``clkbuf_2_0_0_core_clk`` grew from 43.1 to 77.7 ps since 1.3.1, but that
       explains only the as-timed fall. A diagnosis of the capture branch alone, or a fix at the
       trunk, would move nothing that the target judges.
     - high
     - The diagnosis gives, per capture group and session, the reference register, both branches
       below the last shared pin stage by stage and the data path's early delay. A change at or
       above that pin moves only the as-timed figure, and splitting the capture's clock path
       from the reference's higher up loses credit.
     - ``make coupling-groups``; plan, section Coupling (the top's own paths); layout runs 108
       and 109
   * - TC-2
     - The flow's hold repair sees the as-timed slack with one margin, so it would pad 2,136 ends
       at SS and 2,512 at FF where 409 and 1,377 fail with the credit. Its session read the
       estimate's wires before the constraints, so the constraints picked other reference pins
       than the check.
     - high
     - Each pass of the repair first runs the estimate's own sessions, one corner each, on the
       layout that it starts from. The repair takes their reference pins and puts each input's
       credit into its early input delay. On 1.4's top the worst path at FF reads the check's
       -25.9 ps in the repair's session, and the worst at SS the check's -36.8 ps in a session of
       the slow corner alone. One delay serves both corners, so the repair reads SS on the safe
       side (-59.9 ps), and padding alone stays far beyond the cap.
     - ``5_4_coupling`` and ``5_5_coupling`` logs; plan, section Coupling (the repair); layout
       runs 109 to 111
   * - TC-3
     - Only the unit's power was held, which left the top the frozen partitions' unused 2.1 mW,
       where 1.4 held the top's own power at 16.1 mW.
     - medium
     - The top's own power is held at 16.5 mW, 1.4's 16.0 mW with a 0.5 mW share for this work,
       and the unit at 169.3 mW. The own checks hold both.
     - ``make targets``; ``make targets-caps-negative``
   * - TC-4
     - 1.3.1's worst path under the estimate was not a FIFO read, so comparing each release's
       worst path mixes path differences with release differences. The top's netlist also
       changed between them with the same RTL, since synthesis reads the partition's views.
     - medium
     - The same start and end pins are timed in both releases' databases, and the comparison
       starts with the synthesized cells on the path.
     - ``make census-setup-paths``; plan, section Coupling (the top's own paths)
   * - TC-5
     - The tree builder's flags, the common repair script and its hooks are inputs of the
       partition's stages, so a fix of the top there lays the partition again. One boundary
       input path meets the estimate only with its credit.
     - medium
     - The top's changes stay in its own files and hooks. The partition's stage records, DEF,
       netlist, LEF and SPEF are checked against layout run 100, and each clock fix gives the
       copies' clock pin arrivals and the boundary figures.
     - Release run of 1.5; integration notes (views' checksums); layout runs 108 to 111
