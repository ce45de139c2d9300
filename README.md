# tipperary-cst

tipperary-cst is the ray-tracing call-stack and reconvergence unit of a GPU shader core. Four SIMD
sub-cores send CALL and RETURN operations for 32-lane waves over valid/ready ports. The unit keeps
eight frames per lane for each of 16 wave slots in SEC-DED protected SRAM, splits each RETURN into
groups of lanes that share a return PC and depth, merges lanes that return to the same
continuation, and answers with 96-bit sub-wave descriptors. Depth limits, ECC counts and, from
release 1.2.1, a control that turns the parking of lanes off (HOLD_OFF) sit behind an AHB-Lite
register port on a fabric clock.

It is built in ASAP7 at 900 MHz as a top level, `cst_top`, around four copies of one hardened
partition, the bank group `cst_bank_group`, with 22 SRAM macros.

<img src="runs/cst_top_route.png" width="360" alt="Routed top level with its four bank group partitions">

## Releases

| Release | Release run at | Release commit | Contents |
|---|---|---|---|
| 1.0 | 245ca0a | a9d3caf | First release |
| 1.0.1 | a2ae7f8 | 204004a | Views agree with OpenSTA, tools in `tools/` |
| 1.1 | d86d9b7 | ebf6e2a | Die area and top cells recovered |
| 1.2 | 15458c2 | 7b9183e | Spare cells in both levels, the frozen base |
| 1.2.1 | 7b9183e | bbbc22c | RECONV_CTRL (HOLD_OFF) as a metal-only ECO on 1.2's routed top |

Each release rests on one run of `make signoff` from a clean clone of the commit in the second
column, placed beside the project's checkout so that the sign-off command compared the locked
files, with an empty build folder. The release commit adds that run's records. Notes are in
`RELEASE_NOTES.rst`.

From release 1.3 on, the RTL and testbench of 1.2.1 are the sources in `rtl/` and `tb/`, and the
ECO's patches, configuration and make targets are gone from the head. To rebuild 1.2 or 1.2.1, clone
7b9183e (the release run of 1.2.1) and check out nothing else. The lock that the sign-off command
compares (`signoff help project` says where it looks) must then hold that commit's own files:
its `signoff/*.limits.toml`, `cst_top_eco.limits.toml` among them, and its `tb/` without
`tb.mk`. With that lock in place, `make signoff THREADS=6` in the clone builds 1.2's partition and
top, applies the ECO to 1.2's routed top in `build/cst_top_eco`, and runs the sign-off command on
`cst_bank_group`, `cst_top` (1.2) and `cst_top_eco` (1.2.1). Restore the present lock before you
return to the head.

## Targets and results

The figures of release 1.2 come from its release run, `make signoff SIGNOFF_FLAGS=--release
THREADS=6` at 15458c2 (layout run 46 in `runs/README.rst`, 44 minutes, exit 0). Those of release
1.2.1 come from its release run at 7b9183e (81 minutes, exit 0), which rebuilt 1.2's levels
from the frozen sources, ran the ECO on 1.2's routed top (layout run 47) and the sign-off command
on `cst_bank_group`, `cst_top` and `cst_top_eco` under the release bars, then the own checks and
the view checks of both releases. Excerpts are in `runs/*_signoff.txt`, and the record that the
runs compared their figures with in `runs/signoff.csv`. Power, IR drop and paths through the
macros rest on the macros' typical-only views and are estimates.

| Target | Required | Partition (1.2) | Top, 1.2 | Top, 1.2.1 (ECO) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks under the release bars | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks, `frozen`, `rtl`, `equiv` and `levels` among them |
| Setup at SS, 1,111 ps | slack >= 0 | +38.3 ps | +49.5 ps | +48.2 ps |
| Hold at FF | slack >= 0 | +10.2 ps | +9.9 ps | +10.5 ps |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0, every loaded net extracted, every copy within its port budgets | | setup +36.7 ps, hold +10.2 ps, 40 of 40 port groups within their budgets | setup +36.7 ps (func SS), hold +9.6 ps (FF), 40 of 40 port groups within their budgets in every session (`runs/flat_timing_paths.txt`) |
| Throughput, workload run | 500 per 1,000 cycles | 500 | 500 | 500 |
| Return latency, every port to every bank group | <= 24 cycles | 21 | 21, all 16 pairs | 21, all 16 pairs |
| Partition utilization | sized at 56%, routed at most 57.2% without spares | 56.7% routed, 56.5% without the spares | | |
| Die area and outline | partition as 1.1; unit 317.09 x 263.52 um | 142.13 x 102.06 um = 14,506 um2 | 317.09 x 263.52 um = 83,559 um2 (1.203:1) | same |
| Spare cells | every kind within a stated distance, about 1% to 2% of cells | 315 in 21 groups, 1.1%, every cell within 24.6 um | 615 in 41 groups, 1.9%, within 26.6 um | 21 in use |
| SLVT share | <= 35% of cells | 1.0% | 2.8%, 1.4% over all cells | 2.8% (no cell changed) |
| Static IR drop | 1% partition, 2% top, 3% together | 0.56% | 1.52%, 2.09% through both levels | 1.52% |
| DRC, LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean |
| Power (workload, TT) | | 37.6 mW | 165.2 mW | 165.2 mW |
| Mutants, coverage | 85%; main bench no fewer than 29 and 28 of 30 | 29 of 30, 100% and 100% | 28 of 30, 99.8% and 99.2% | 28 of 30 (patched main bench), 99.8% and 99.2% |
| ECO: metal only | no cell added, removed, moved or resized; `frozen`, `rtl`, `equiv` pass | | | 21 spare cells (6 INVx1, 6 NAND2x1, 4 NOR2x1, 2 AOI21x1, 1 OAI21x1, 1 BUFx2, 1 SDFHx1), 7 pins moved, 450.9 um of wire; 0 cells added, removed, moved or resized, 48 nets rerouted (sign-off); new paths +276.1 ps setup at SS, +26.0 ps hold at FF |
| Hand-off views | each checked by another tool | 10 of 10 checks | 10 of 10 checks | 10 of 10 checks, netlist proved against the patched RTL, Liberty within 1.4 ps |
| Scan shift | every chain | 4 chains | 6 chains | 6 chains of the changed top with the 4 of each partition, every bit through |
| Synthesized cells | top at most 24,000 | 23,709 (`RECONV_ENTRIES` = 4) | 21,424 | 21,450 (patched RTL) |
| Placed cells, without taps | reported | 28,552 | 32,320; 146,528 in the unit | same |

## What is closed and what is open

Closed: release 1.2 lays spare cells into both levels with the 1.1 RTL and die outlines, and both
levels end SIGNOFF PASS in whole runs under the release bars, with the locked limits and the
locked testbench. Release 1.2.1 adds the RECONV_CTRL register as a metal-only ECO on 1.2's routed
top: 21 spare cells, 7 moved pins and 450.9 um of new wire, no cell added, removed, moved or
resized. `cst_top_eco` ends SIGNOFF PASS under the release bars (31 checks) with its `frozen`, `rtl` and `equiv` checks, and the flat
timing, the scan shift through every chain and the hand-off views' checks pass with the changed
top. `make signoff` builds both releases from a clean checkout and passes end to end. The
partition's routed utilization is 56.7% with the spares and 56.5% without them. The testbench
measures 500 operations per 1,000 cycles and 21 cycles of return latency from every port to every
bank group, and the main bench catches as many mutants as before (29 and 28 of 30, and 28 of 30 of
the patched top).

The spare cells' plan (mix, distance, count) is in `doc/plan.rst`, section Spare cells, and the
layouts and the ECO's figures in `runs/spares_and_eco.rst`. `make census` lists the spares by
level, kind and region, counts those in use, and classes the electrical repair buffers by the nets
they drive (`make census-eco` for the changed top).

Open, each listed in `signoff/pending` or below:

- The main testbench alone leaves three mutants alive, which a release counts. The extra benches
  catch them, but they reach inside the design and do not count at a release:
  - `rtl/cst_bg_output.sv:133`, the reset of the partition's output register. Its value shows only
    at the partition's pins, because `rsp_valid` stays low until the first descriptor and the top's
    receive FIFO writes an entry before it reads it.
  - `rtl/cst_secded54_dec.sv:41`, a constant of the frame decoder's column of bit 47. An injection
    through ECC_INJECT inverts only codeword bits 0 and 1, so no port reaches the other columns.
  - `rtl/cst_reg_core.sv:243` (line 263 of 1.2.1's patched copy), bit 13 of the register read data. Only an ECC count of 8,192 or
    more sets it, and the main bench's injections make far fewer.
- A second draw of the mutants of the patched top (`--seed 2`, outside the release) caught 24 of
  30, with all six survivors in partition and strip logic that 1.2.1 does not change. The release
  counts the default draw.
- Legalization moves a spare group's cells a few microns from its site, so 53 of the top's cells
  lie up to 1.6 um beyond the 25 um that the siting aims at (26.6 um at most). Repair sized 14 of
  the top's 82 spare flops up where their scan links are long, because the flops cannot be kept
  from repair and still be wired by the clock tree builder.
- The ECO's patch (`flow/cst_top_eco/patch.tcl`) is written against 1.2's synthesized netlist. It
  finds its nets through the registers that feed them and stops if a structure it expects is
  missing, and the equivalence checks prove the result, but another synthesis of 1.2 would need
  the patch read again.
- The top's 3,032 electrical repair buffers (3,275 in 1.1) drive 119 mm of wire, 27.3% of it on M6
  and M7. `make census` classes them by the nets they drive; the largest families are the receive
  FIFO reads across the band (896), the request data from the ports (639) and the ownership stage
  (485). Routing those buses on M6 and M7 was not tried.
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
  budget of -45 ps is unchanged. In the release run of 1.2.1 the worst minimum output figure is
  -27.2 ps (`rsp_desc[36]` of `u_bank_group2`) with either release's top; release 1.1's top needed
  31.1 ps of the budget, and release 1.0's tops 13.4 to 42.8 ps.
- The top's hold buffers behind the sub-core request inputs, which keep a minimum delay of 0 because
  the requirements give none, follow where the placer puts the ingress registers: 1,766 in release
  1.0, 305 and 1,098 in the two last layouts of 1.1. Release 1.2's hold buffers were not counted
  by cause.
- The whole unit places 146,528 cells against the requirements' estimate of about 104,000, of
  them 1,875 spare cells and 125 ties. Synthesis alone gives 4 x 23,709 + 21,424 = 116,260, and the
  clock trees and repair add the rest. The top alone synthesizes to 1.8 times its estimate of
  12,000.
- Both Murphi models are cut down to run within five minutes (no lane masks in the message model;
  four quads, one table entry and no RELEASE in the pipeline model). One deliberately broken copy
  (a refused CALL's beats forwarded) is caught only by the models. The pipeline model was not run
  again for releases 1.1 to 1.2.1, whose changes lie outside the bank group's logic.

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulation
and equivalence tools, OpenROAD, KLayout and Verilator), the ASAP7 platform at `$FLOW_HOME`, and
the sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts
as signed off.

| Command | What it does |
|---|---|
| `make check` | The test command. Lock, design, testbench, coverage and mutants of both levels, the partition through placement with its floorplan check and equivalence, the negative floorplan case, and the early constraint checks. `.ci/run` runs the same steps one by one. |
| `make sim`, `make sim-four-state` | The thirteen testbench runs in Verilator and in the simulator |
| `make model` | The two Murphi models (installs the `rumur` package if needed) |
| `make synth` | Synthesis of both levels |
| `make place-cst_bank_group`, `make gds-cst_top` | A level's layout through placement, or through GDS |
| `make handoff`, `make handoff-check` | The hand-off views of both levels, and their checks (`doc/integration.rst`) |
| `make own-checks`, `make own-checks-negative` | Scan shift, four-state reset, targets, flat timing and clock slew, and each on a bad input |
| `make buffers`, `make census` | Repair and hold buffers of the final layouts by kind and cause; cells, spares and repair buffers by unit, kind, region and net family |
| `make eco-metal ECO_PATCH=script.tcl` | A metal-only ECO on the routed top with its spare cells, into `build/cst_top_eco`; not run by CI or by `make signoff` |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on `cst_bank_group` and `cst_top`, the own checks and the view checks |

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
