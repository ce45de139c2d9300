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

Release 1.0.1 (notes in `RELEASE_NOTES.rst`). The figures come from one run of
`make signoff SIGNOFF_FLAGS=--release THREADS=6` from a clean clone of commit a2ae7f8, placed beside
the project's checkout so that the sign-off command compared the locked files, with an empty build
folder (the release run, 62 minutes). It rebuilt both levels to GDS (layout run 34 in
`runs/README.rst`, the same layouts as release 1.0), ran the sign-off command on each level under
the release bars, then the own checks and the checks of the hand-off views, and ended with exit 0.
Excerpts are in `runs/cst_bank_group_signoff.txt` and `runs/cst_top_signoff.txt`, and the record
that the run compared its figures with in `runs/signoff.csv`. Power, IR drop and paths through the
macros rest on the macros' typical-only views and are estimates.

The release commits are tagged `v1.0` and `v1.0.1` where they were made, but the tag of release 1.0
did not survive its landing, so the hashes stand in their place: release 1.0 is commit a9d3caf
(its run at 245ca0a), and release 1.0.1 ran at commit a2ae7f8, with its records in the commits
that follow it.

| Target | Required | Partition | Top | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks under the release bars | SIGNOFF PASS, 30 checks under the release bars, `levels` against the partition's run | release run |
| Setup at SS, 1,111 ps | slack >= 0 | +26.3 ps | +78.5 ps | release run |
| Hold at FF | slack >= 0 | +5.8 ps | +12.9 ps | release run |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0, every loaded net extracted, every copy within its port budgets | | setup +33.3 ps (func SS), hold +9.9 ps (FF), no loaded net without parasitics, 40 of 40 port groups within their budgets in every session (`runs/flat_timing_paths.txt`) | own checks in the release run |
| Throughput, workload run | 500 per 1,000 cycles | 500 | 500 | testbench `+test=workload` |
| Return latency, every port to every bank group | <= 24 cycles | 21 | 21, all 16 pairs (`runs/latency.rst`) | testbench `+test=latency` |
| Partition utilization | 56% (own check: within 2 points) | 57.2% routed | | release run |
| Partition die area | goal <= 14,950 um2 | 140.56 x 102.60 um = 14,422 um2 (1.38:1) | | release run |
| Top die area and outline | goal <= 91,500 um2, about 1.2:1 | | 325.73 x 270.54 um = 88,122 um2 (1.20:1) | release run |
| Plain channels between partitions | <= 8 um | | 7.61 um between the columns, 7.56 um south, 1.62 um north | `doc/floorplan.rst` |
| SLVT share | <= 35% of cells | 0.9% | 2.8%, 1.3% over all cells with four partition copies | `make targets` in the release run |
| Static IR drop | 1% partition, 2% top, 3% together | 0.56% | 1.44% (VDD), 1.31% (VSS); 2.00% through both levels | release run |
| DRC, LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean | release run |
| Power (workload, TT) | | 37.5 mW | 165.2 mW | release run |
| Mutants, coverage | 85% of mutants, 90% of lines and branches | 29 of 30, 100% and 100% | 28 of 30, 99.8% and 99.2% | release run, main bench alone (30 of 30 and 100% at both levels with the extra benches, at release 1.0) |
| Hand-off views | each checked by another tool, Liberty within 5 ps of OpenSTA | 10 of 10 checks, Liberty within 0.5 ps | 10 of 10 checks, Liberty within 0.9 ps | `make handoff-check` in the release run |
| Cells | about 23,000 and 12,000, 104,000 placed in all | 23,709 synthesized (`RECONV_ENTRIES` = 4), 28,986 placed | 23,834 synthesized, 35,227 placed; 151,171 placed in all | release run (placed cells without taps and fillers) |

## What is closed and what is open

Closed: both levels end SIGNOFF PASS in whole runs under the release bars, with the locked limits,
their die-area goals and the locked testbench, and `make signoff` passes end to end. The flat
timing across both levels passes in both modes at SS and FF with every loaded net extracted and
every partition copy within its port budgets, the routed partition fills 57.2% of its core, and the
hand-off views of both levels pass their checks, the top's timing models within 0.9 ps of OpenSTA
(`runs/top_liberty_view.rst`). The testbench measures 500 operations per 1,000 cycles and 21 cycles
of return latency from every port to every bank group. The RTL was frozen at commit 513501a and
has not changed since.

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
- The partition's minimum output budget of -45 ps leaves 2.2 ps at the top of layout run 32 (and
  its repeats 33 and 34). The top's need moved from 13.4 ps (run 29) to 42.8 ps (run 32) between
  layouts of the same RTL, so another top layout may need more than the budget gives (budgets
  document, Minimum delays).
- The whole unit places 151,171 cells (165,331 with taps) against the requirements' estimate of
  about 104,000. Synthesis alone gives 4 x 23,709 + 23,834 = 118,670, and the clock trees and
  repair add the rest (`runs/hold_buffers.rst`). The top alone synthesizes to twice its estimate
  of 12,000.
- The built top places the crossbar registers of the east copies near the die centre and the
  receive FIFO registers in the band, unlike the plan. The port budgets were taken from the built
  top instead (budgets document), and timing closes.
- Both Murphi models are cut down to run within five minutes (no lane masks in the message model;
  four quads, one table entry and no RELEASE in the pipeline model). One deliberately broken copy
  (a refused CALL's beats forwarded) is caught only by the models.
- The sub-core request inputs keep a minimum delay of 0, because the requirements give none, so the
  top carries 1,741 hold buffers behind them.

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
- `RELEASE_NOTES.rst`: what release 1.0 contains and the runs it rests on
