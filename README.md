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

Figures come from the commits named in each row. "Partition sign-off" is the whole run of the
sign-off command on `cst_bank_group` started at commit 6263280 (excerpt in
`runs/cst_bank_group_signoff.txt`, figures in `runs/signoff.csv`), and "top sign-off" the whole
run on `cst_top` started at commit 703d92a (excerpt in `runs/cst_top_signoff.txt`). The RTL has not
changed since either run. Layout runs are numbered as in `runs/README.rst`. Power, IR drop and paths through
the macros rest on the macros' typical-only views and are estimates.

| Target | Required | Partition | Top | Source |
|---|---|---|---|---|
| Setup at SS, 1,111 ps | slack >= 0 | +62.0 ps | +80.6 ps | partition sign-off; top sign-off |
| Hold at FF | slack >= 0 | +6.3 ps | +10.6 ps (SS +28.2 ps) | as above |
| Throughput, workload run | >= 500 per 1,000 cycles | 500 | 500 | testbench `+test=workload` in both sign-off runs |
| Return latency, every port to every bank group | <= 24 cycles | 21 | 21 (all 16 pairs) | testbench `+test=latency` |
| Partition utilization | 56% | 56.1% placed, 59.0% routed | | layout runs 20 and 24 |
| Partition outline | square to 1.4:1 | 138.94 x 102.06 um die (1.36:1) | | layout run 24 |
| Top outline | about 1.2:1 | | 324.43 x 269.46 um die (1.20:1) | layout run 27 |
| Plain channels between partitions | <= 8 um | | 7.94 um between the columns (south edge channel 7.56, north 1.62) | `doc/floorplan.rst`, `make targets` |
| SLVT share | <= 35% of cells | 5.6% | 4.4%, 5.3% over all cells with four partition copies | `make targets` on the routed levels |
| Static IR drop | 1% partition, 2% top, 3% together | 0.56% | 1.44% (VDD), 1.38% (VSS) | partition sign-off; top sign-off |
| DRC, LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean | as above |
| Cells | about 23,000 and 12,000 | 23,801 synthesized (`RECONV_ENTRIES` = 4) | 23,884 synthesized | synthesis at commit 4a3ecee |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | every check passed; the verdict was SIGNOFF FAIL only on two stale open-items rows (see below) | as above |

## What is closed and what is open

Closed at the figures above: the partition's whole sign-off run passes every check, and the top's
passes every check of its own layout, logic, timing, power, decks and levels. Both levels meet timing at
SS and FF in both modes, route without violations, stay within their static drop shares, and the
testbench shows 500 operations per 1,000 cycles and a return latency of 21 cycles from every port
to every bank group. The RTL was frozen at commit 513501a; later RTL changes need a reason from a
report, a review or a failing test.

Open (each miss stands in `signoff/pending` with its figure):

- The top is not signed off yet. Its last whole run passed all 28 checks, including `levels`
  against the partition's SIGNOFF PASS run, and wrote its record; its verdict was SIGNOFF FAIL
  only because the open-items rows for `levels` and `record` were still listed. The rows are
  removed, and the next whole run of the top has to show SIGNOFF PASS.
- Routed partition utilization is 59.0% against the 56% target (placed 56.1%). About 2,000 hold
  buffers behind the partition's inputs and the clock tree take the extra three points; the
  outline is sized on the placed area and has to be sized on the routed area instead.
- Flat timing across both levels with each copy's parasitics (`make flat-timing`): passes in both modes at SS and FF, with 55.0 ps of setup and 0.1 ps of hold slack at FF as its worst figures; 1,963 drivers carry no parasitics in that run (they are listed in its annotation report and were not examined), so the thin FF hold margin is not yet a sign-off result.
- The Murphi models (`make model`) pass as committed: the message model with 11.8 million states in
  155 s and the bank group pipeline model with 5.6 million states in 187 s, on 2 threads each
  (the models' final run before commit f823f0f). Both are cut down to fit five minutes (no lane
  masks in the message model; four quads, one table entry and no RELEASE in the pipeline model),
  and their findings and counterexamples on deliberately broken copies are not yet written into
  `doc/plan.rst` or turned into testbench runs.
- Three mutant survivors have no test within the testbench's time: a decoder column of frame bit
  47 (injection reaches bits 0 and 1 only), bit 13 of an ECC count (8,192 errors), and the lost
  reset of the partition's output register, which the top's receive FIFO hides.

The sign-off command's mutant harness writes a part-select at a variable offset back with a negative
base, which Verilator evaluates at offset 0. The partition's RTL was rewritten with a decoded loop,
proved equal to the earlier RTL, so that mutants can be judged.

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulation
and equivalence tools, OpenROAD, KLayout and Verilator), the ASAP7 platform at `$FLOW_HOME`, and
the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| Command | What it does |
|---|---|
| `make check` | The test command. Lock, design, testbench, coverage and mutants of both levels, the partition through placement with its floorplan check and equivalence, the negative floorplan case, and the early constraint checks. `.ci/run` runs the same steps one by one, in about 13 minutes. |
| `make sim`, `make sim-poppy` | The eleven testbench runs in Verilator and in the simulator |
| `make model` | The two Murphi models (installs the `rumur` package if needed) |
| `make synth` | Synthesis of both levels |
| `make place-cst_bank_group`, `make handoff-cst_bank_group` | The partition's layout through placement, and through GDS and its hand-off views |
| `make handoff-cst_top` | The top's layout through GDS and its hand-off views |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each, then the own checks (`make own-checks`) |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

- `doc/plan.rst`: the specification, with the pipelines, floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and the outcome of every operation
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/budgets.rst`: the partition's port budgets, derived from the floorplan
- `doc/floorplan.rst`: pin sides, bus routes, sizes and the power grid
- `doc/integration.rst`: notes for chip integration
- `runs/README.rst`: every layout run that decided something, with its record
