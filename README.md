# tipperary-cst

tipperary-cst is the ray-tracing call-stack and reconvergence unit of a GPU shader core. Four SIMD
sub-cores send CALL and RETURN operations for 32-lane waves over valid/ready ports. The unit keeps
eight frames per lane for each of 16 wave slots in SEC-DED protected SRAM, splits each RETURN into
groups of lanes that share a return PC and depth, merges lanes that return to the same
continuation, and answers with 96-bit sub-wave descriptors. Depth limits and ECC counts sit behind
an AHB-Lite register port on a fabric clock.

It is built in ASAP7 at 900 MHz as a top level, `cst_top`, around four copies of one hardened
partition, the bank group `cst_bank_group`, with 22 SRAM macros.

<img src="runs/cst_top_route.png" width="360" alt="Routed top level with its four bank group partitions">

## Targets and results

Release 1.1 (notes in `RELEASE_NOTES.rst`). The figures come from one run of
`make signoff SIGNOFF_FLAGS=--release THREADS=6` from a clean clone of commit d86d9b7, placed beside
the project's checkout so that the sign-off command compared the locked files, with an empty build
folder (the release run, 52 minutes). It rebuilt both levels to GDS (layout run 45 in
`runs/README.rst`, the layouts of runs 43 and 44 again), ran the sign-off command on each level
under the release bars, then the own checks and the checks of the hand-off views, and ended with
exit 0. Excerpts are in `runs/cst_bank_group_signoff.txt` and `runs/cst_top_signoff.txt`, and the
record that the run compared its figures with in `runs/signoff.csv`. Power, IR drop and paths
through the macros rest on the macros' typical-only views and are estimates.

The release commits are tagged `v1.0`, `v1.0.1` and `v1.1` where they were made, but the tag of
release 1.0 did not survive its landing, so the hashes stand in their place: release 1.0 is commit
a9d3caf (its run at 245ca0a), release 1.0.1 ran at a2ae7f8 and release 1.1 at d86d9b7, each with
its records in the commits that follow it.

| Target | Required | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks under the release bars | SIGNOFF PASS, 30 checks under the release bars, `levels` against the partition's run | release run |
| Setup at SS, 1,111 ps | slack >= 0 | +43.7 ps | +43.1 ps (+78.5 in release 1.0) | release run |
| Hold at FF | slack >= 0 | +9.8 ps | +11.5 ps | release run |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0, every loaded net extracted, every copy within its port budgets | | setup +38.5 ps (func SS), hold +9.8 ps (FF), no loaded net without parasitics, 40 of 40 port groups within their budgets in every session (`runs/flat_timing_paths.txt`) | own checks in the release run |
| Throughput, workload run | 500 per 1,000 cycles | 500 | 500 | testbench `+test=workload` |
| Return latency, every port to every bank group | <= 24 cycles | 21 | 21, all 16 pairs (`runs/latency.rst`) | testbench `+test=latency` |
| Partition utilization | sized at 56%, routed at most 57.2% | 56.6% routed | | release run |
| Partition die area | goal <= 14,950 um2 | 142.13 x 102.06 um = 14,506 um2 (1.39:1) | | release run |
| Unit die area and outline | at most 85,000 um2 (goal <= 91,500 um2), 1.19 to 1.21:1 | | 317.09 x 263.52 um = 83,559 um2 (1.203:1), 88,122 in release 1.0 | release run |
| Plain channels between partitions | <= 8 um | | 7.78 um between the columns, 1.62 um south, 1.62 um north | `doc/floorplan.rst` |
| SLVT share | <= 35% of cells | 0.9% | 2.4%, 1.2% over all cells with four partition copies | `make targets` in the release run |
| Static IR drop | 1% partition, 2% top, 3% together | 0.56% | 1.52%; 2.08% through both levels | release run |
| DRC, LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean | release run |
| Power (workload, TT) | | 37.4 mW | 165.0 mW, 165.2 mW in release 1.0 | release run |
| Mutants, coverage | 85% of mutants, 90% of lines and branches; no fewer caught by the main bench than in 1.0 (29 and 28 of 30) | 29 of 30, 100% and 100% | 28 of 30, 99.8% and 99.2% | release run, main bench alone |
| Hand-off views | each checked by another tool, Liberty within 5 ps of OpenSTA | 10 of 10 checks, Liberty within 0.5 ps | 10 of 10 checks, Liberty within 1.1 ps | `make handoff-check` in the release run |
| Synthesized cells | top at most 22,000 (ceiling 24,000) | 23,709 (`RECONV_ENTRIES` = 4) | 21,412, 23,834 in release 1.0 | release run |
| Placed cells, without taps | reported by cause | 28,467, 28,986 in release 1.0 | 33,302, 35,227 in release 1.0; 147,170 in all, 151,171 in release 1.0 (`runs/release_1_1_layout.rst`) | `make census` on the layouts of runs 43 and 44, which the release run built again |

## What is closed and what is open

Closed: both levels end SIGNOFF PASS in whole runs under the release bars, with the locked limits,
their die-area goals and the locked testbench, and `make signoff` passes end to end. Release 1.1
meets its area targets: the unit's die is 83,559 um2 at 1.203:1 with every channel under 8 um, the
partition is sized at 56% and routes at 56.6%, and the top synthesizes to 21,412 cells. The flat
timing across both levels passes in both modes at SS and FF with every loaded net extracted and
every partition copy within its port budgets, and the hand-off views of both levels pass their
checks. The testbench measures 500 operations per 1,000 cycles and 21 cycles of return latency from
every port to every bank group, and the main bench catches as many mutants as in release 1.0. The
top's RTL changed for release 1.1 (strip read buffers removed, ownership stage held inverted); the
partition's RTL has not changed since commit 513501a.

Open, each listed in `signoff/pending` or below:

- The main testbench alone leaves three mutants alive, which a release counts. The extra benches
  catch them, but they reach inside the design and do not count at a release:
  - `rtl/cst_bg_output.sv:133`, the reset of the partition's output register. Its value shows only
    at the partition's pins, because `rsp_valid` stays low until the first descriptor and the top's
    receive FIFO writes an entry before it reads it.
  - `rtl/cst_secded54_dec.sv:41`, a constant of the frame decoder's column of bit 47. An injection
    through ECC_INJECT inverts only codeword bits 0 and 1, so no port reaches the other columns.
  - `rtl/cst_reg_core.sv:243`, bit 13 of the register read data. Only an ECC count of 8,192 or
    more sets it, and the main bench's injections make far fewer.
- The testbench does not reach the windows in which the reference model and the RTL differ. The
  model takes operations in the order in which the ports accept them, and the RTL checks ownership
  in the order in which headers reach the ownership stage, which back-pressure can change. For a
  slot whose CLAIM or RELEASE is still in flight the model accepts either outcome (99 operations in
  `+test=ownership`, none in the random runs, `make sim` at commit a2ae7f8's RTL). The model also
  applies a register write when its transfer ends, while the request crossbar samples the depth
  limit a few cycles after the port takes the header, and no run places a write in that window.
- The top's repair works against the partition's timing views, not against its port budgets, so
  its share of each boundary path moves from one layout to the next. Fences in front of the pin
  fields hold the registers that meet the partition's pins (`runs/release_1_1_layout.rst`), and the
  release report's budget was widened to 275 ps for a table at the die centre. The minimum output
  budget of -45 ps is unchanged: the top of the release run needs 31.1 ps of it, where release 1.0's tops
  needed 13.4 to 42.8 ps.
- The top's hold buffers behind the sub-core request inputs, which keep a minimum delay of 0 because
  the requirements give none, follow where the placer puts the ingress registers: 1,766 in release
  1.0, 305 and 1,098 in the two last layouts of 1.1.
- The whole unit places 147,170 cells (161,060 with taps) against the requirements' estimate of
  about 104,000. Synthesis alone gives 4 x 23,709 + 21,412 = 116,248, and the clock trees and
  repair add the rest. The top alone synthesizes to 1.8 times its estimate of 12,000.
- Both Murphi models are cut down to run within five minutes (no lane masks in the message model;
  four quads, one table entry and no RELEASE in the pipeline model). One deliberately broken copy
  (a refused CALL's beats forwarded) is caught only by the models. The pipeline model was not run
  again for release 1.1, whose changes lie outside the bank group.

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulation
and equivalence tools, OpenROAD, KLayout and Verilator), the ASAP7 platform at `$FLOW_HOME`, and
the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| Command | What it does |
|---|---|
| `make check` | The test command. Lock, design, testbench, coverage and mutants of both levels, the partition through placement with its floorplan check and equivalence, the negative floorplan case, and the early constraint checks. `.ci/run` runs the same steps one by one, in about 15 minutes. |
| `make sim`, `make sim-four-state` | The twelve testbench runs in Verilator and in the simulator |
| `make model` | The two Murphi models (installs the `rumur` package if needed) |
| `make synth` | Synthesis of both levels |
| `make place-cst_bank_group`, `make gds-cst_top` | A level's layout through placement, or through GDS |
| `make handoff`, `make handoff-check` | The hand-off views of both levels, and their checks (`doc/integration.rst`) |
| `make own-checks`, `make own-checks-negative` | Scan shift, four-state reset, targets, flat timing and clock slew, and each on a bad input |
| `make buffers` | Repair and hold buffers of the final layouts by kind and cause |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, the own checks and the view checks |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with the pipelines, floorplan, clocking and verification
- `doc/interface.rst`: ports, registers and the outcome of every operation
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/budgets.rst`: the partition's port budgets, derived from the floorplan and the built top
- `doc/floorplan.rst`: pin sides, bus routes, channels and the power grid
- `doc/integration.rst`: the hand-off views and notes for chip integration
- `runs/README.rst`: every layout run that decided something, with its record
- `RELEASE_NOTES.rst`: what each release contains and the runs it rests on
