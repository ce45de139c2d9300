# tipperary-cst

tipperary-cst is the ray-tracing call-stack and reconvergence unit of a GPU shader core. Four SIMD
sub-cores send CALL and RETURN operations for 32-lane waves over valid/ready ports. The unit keeps
eight frames per lane for each of 16 wave slots in SEC-DED protected SRAM, splits each RETURN into
groups of lanes that share a return PC and depth, merges lanes that return to the same
continuation, and answers with 96-bit sub-wave descriptors. Depth limits, ECC counts and a control
that turns the parking of lanes off (HOLD_OFF) sit behind an AHB-Lite register port on a fabric
clock.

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
| 1.3 | 99abf72 | d29c110 | The top's next base: 1.2.1 in the sources, a track and repeater plan for the band's buses |
| 1.3.1 | 38231f6 | 458dc83 | A coupling estimate on the top's timing, the spare reach of 25 um on the routed top |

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

The figures of release 1.3.1 come from its release run, `make signoff SIGNOFF_FLAGS=--release
THREADS=6 FLOW_THREADS=6` at 38231f6, from a clean clone beside the project's checkout with an
empty build folder (layout run 89 in `runs/README.rst`, 67 minutes, exit 0). It built
both levels, ran the sign-off command on `cst_bank_group` and `cst_top` under the release bars,
then the own checks and the view checks. Release 1.3's figures come from its release run at
99abf72. Excerpts are in `runs/*_signoff.txt`, `runs/flat_timing_paths.txt` and
`runs/coupling_estimate.txt`, and the record that the runs compared their figures with in
`runs/signoff.csv`. Power, IR drop and paths through the macros rest on the macros' typical-only
views and are estimates.

| Target | Required | Partition (1.2 to 1.3.1) | Top, 1.3 | Top, 1.3.1 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks under the release bars | SIGNOFF PASS, 30 checks under the release bars | SIGNOFF PASS, 30 checks under the release bars |
| Setup at SS, 1,111 ps | slack >= 0; 1.3.1 no more than 10 ps below 1.3 | +38.3 ps | +136.4 ps | +138.8 ps |
| Hold at FF | slack >= 0; 1.3.1 at least +9 ps | +10.2 ps | +11.3 ps | +15.6 ps (+33.1 ps at SS) |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0, every copy within its port budgets; 1.3.1 setup at least +26.7 ps, hold at least +9 ps | | setup +36.7 ps, hold +10.2 ps, 40 of 40 port groups | setup +36.7 ps (func SS, inside a partition), hold +10.2 ps (FF), 40 of 40 port groups within their budgets in every session (`runs/flat_timing_paths.txt`) |
| Coupling estimate, Miller factor 2 (own check, 1.3.1) | slack >= 0 in the top's sessions and on the flat run's top and boundary paths | setup -45.9 ps at SS, hold -7.7 ps at FF inside the copies (open) | hold -88.8 ps at SS, -57.6 ps at FF; setup -3.0 ps at SS | hold -65.1 ps at SS, -51.8 ps at FF (open); setup +29.7 ps at SS |
| Spare reach, routed (1.3.1) | every cell within 25 um of a full group | 24.6 um | 31.5 um (96 cells beyond) | 22.9 um, 735 spares in 49 groups |
| Throughput, workload run | 500 per 1,000 cycles | 500 | 500 | 500 |
| Return latency, every port to every bank group | <= 24 cycles | 21 | 21, all 16 pairs | 21, all 16 pairs |
| Partition utilization | sized at 56%, routed at most 57.2% without spares | 56.7% routed, 56.5% without the spares | | |
| Die area and outline | 1.1 outlines | 142.13 x 102.06 um = 14,506 um2 | 317.09 x 263.52 um = 83,559 um2 (1.203:1) | same |
| SLVT share | <= 35% of cells | 1.0% | 3.3% | 3.2%, 1.5% over all cells |
| Static IR drop | 1% partition, 2% top, 3% together | 0.56% | 1.52% | 1.52%, 2.09% through both levels |
| DRC, LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean |
| Power (workload, TT) | top's own at most 16.1 mW (1.3.1) | 37.6 mW | 166.0 mW (15.8 mW own) | 166.1 mW (15.8 mW own) |
| Mutants, coverage | 85%; main bench no fewer than 29 and 28 of 30 | 29 of 30, 100% and 100% | 28 of 30 (main bench), 100% and 100% | 28 of 30 (main bench), 100% and 100% |
| Buffers of the top | repeaters, repair and hold together at most 8,210 | | 7,657 (3,924, 645, 86, 3,002) | 7,778: 3,950 repeaters, 643 electrical and 235 setup repair, 2,950 hold; port buffers, outside the count, 628 |
| Hand-off views | each checked by another tool | 10 of 10 checks | 10 of 10 checks | 10 of 10 checks, netlist proved against the RTL |
| Scan shift | every chain | 4 chains | 6 chains | 6 chains with the 4 of each partition, every bit through |
| Synthesized cells | top at most 24,000 | 23,709 (`RECONV_ENTRIES` = 4) | 21,450 | 21,450 |

### The coupling estimate on three layouts

The sign-off command has no crosstalk analysis. `make coupling` and `make flat-coupling` estimate
the delay that coupling can add or take away: each SPEF of the sign-off run is read as late
parasitics with every coupling capacitor at twice its value and as early parasitics without it,
clock branches included (`doc/plan.rst`, section Coupling; every layout in `runs/coupling.rst`).
Worst slack in ps, failing endpoints in brackets:

| Session | 1.2 (top of 7b9183e) | 1.3 (99abf72) | 1.3.1 (38231f6) |
|---|---|---|---|
| Top, setup at SS | -171.4 (350) | -3.0 (1) | +29.7 |
| Top, hold at SS | -102.8 (2,041) | -88.8 (1,911) | -65.1 (1,789) |
| Top, hold at FF | -69.0 (2,160) | -57.6 (2,373) | -51.8 (2,372) |
| Flat, inside the copies, setup at SS | -45.9 (377) | -45.9 (373) | -45.9 (379) |
| Flat, inside the copies, hold at FF | -7.7 (312) | -7.6 (312) | -7.7 (312) |

Shift mode and the flat run's top and boundary paths give the same hold as the top's func
sessions. The misses lie at the port registers behind the input pins, where the input's reference
clock gets no reconvergence credit against the capture clock, so the clock tree's trunk is early
on one side and late on the other.

### The bus plan against release 1.2

The plan is in `doc/plan.rst`, section Buses of the band, and every layout of the work in
`runs/bus_plan.rst`. `make census` (`build/census/cst_top_buses.rpt`) gives these figures on the
release 1.3 top and, with `CENSUS_BUILD` set to a build of 7b9183e, on release 1.2's. Counts are
the buffers on each family's wires of 60 um reach or more; wire is in um on M2, M4 and M6.

| Family | 1.2: repair, setup, hold | 1.3: repeaters, repair, setup, hold | Plan: repeaters | Wire 1.2 | Wire 1.3 | Worst slew 1.2, 1.3 (ps) | Worst slack 1.2, 1.3 (ps) |
|---|---|---|---|---|---|---|---|
| FIFO reads | 881, 508, 0 | 1,171, 24, 22, 1 | 741 | 20,893 / 21,180 / 17,104 | 327 / 615 / 59,712 | 116.2, 144.6 | 36.1, 267.7 |
| Request data in | 639, 1,009, 536 | 1,289, 0, 0, 678 | 1,145 | 15,816 / 36,980 / 35,054 | 313 / 95,134 / 49 | 114.4, 182.4 | 227.3, 197.1 |
| Ownership stage | 231, 235, 4 | 67, 0, 0, 1 | 351 | 7,649 / 9,339 / 7,124 | 932 / 1,390 / 46 | 112.6, 143.8 | 115.0, 486.0 |
| Crossbar request data | 352, 598, 0 | 1,390, 0, 4, 0 | 825 | 11,331 / 15,953 / 19,213 | 18,938 / 40,741 / 0 | 113.4, 164.3 | 89.0, 252.2 |

Release 1.3.1's top, laid by the same plan, has worst slews of 142.5, 149.3, 155.0 and 158.9 ps
and worst slacks of 265.8, 219.0, 472.8 and 157.8 ps in the order of the table.

The top's hold buffers by cause, 1.2 and 1.3: request data inputs 536 and 678, request header
inputs 91 and 244, functional paths 486 and 1,715, scan links 82 and 194, queue macro inputs 18 and
157, other ports 9 and 14. The plan fixes the stages between each request pin and its gated
ingress register (a repeater at the pin, another past 125 um of reach), so the count behind the
request data now follows only that register's clock arrival against the ports' mean: 534, 529 and
678 in layout runs 60, 64 and 66, against 305 to 1,766 in releases 1.0 to 1.2.

## What is closed and what is open

Closed: release 1.3.1 lays the top again on release 1.3's RTL, testbench and partition (its
netlist, LEF, Liberty and SPEF equal 1.3's byte for byte). Every routed cell of the top now lies
within 22.9 um of a full spare group, inside the 25 um reach, because the groups also cover the
band's free rows. Both levels end SIGNOFF PASS in whole runs under the release bars with the
locked limits and testbench, and the own checks and the view checks pass but for the items below.
Every figure of 1.3 that the release holds is held: setup +138.8 ps and hold +15.6 ps at the top,
flat timing +36.7 and +10.2 ps with 40 of 40 port groups within budget, 7,778 repeaters, repair
and hold buffers against the cap of 8,210, the top's own power 15.8 mW against at most 16.1 mW,
the outlines, IR drop, scan shift and the main bench's 29 and 28 of 30 mutants.

Open, each also listed in `signoff/pending` under a key of the project's own:

- The sign-off command has no crosstalk analysis: it times each coupling capacitor grounded at its
  value. The project's own estimate covers delay only, with a Miller factor of 2 on late paths and
  none on early ones, which is not a strict bound: a neighbour with a faster edge than the victim's
  pushes it further, and the buses' edges are 143 to 159 ps. Glitch noise on a quiet net is not
  measured at all.
- Under that estimate the top misses hold by 65.1 ps at SS and 51.8 ps at FF (1,789 and 2,372
  endpoints, `coupling_top`, and the same in the flat run, `coupling_flat_top`); its setup meets
  it by +29.7 ps. Nearly every failing endpoint is an ingress or register-slave register behind
  an input pin. Three fixes at the clock trunk, whose coupling decides it, were laid (runs 73, 79
  and 82): a wider spacing changed nothing, because the trunk couples to wires that cross it,
  shorter stages made it worse, and larger trunk buffers gained 24 ps at SS, which the release
  keeps. Hold repair under the estimate would need about four times the buffers left under the
  cap.
- Inside the partition copies, on the partition of release 1.2, the flat estimate misses setup by
  45.9 ps at SS and hold by 7.7 ps at FF (`coupling_flat_partition`), for a later release of the
  partition.
- The bus plan's own targets against release 1.2 stay missed: the top's own power (15.8 against
  14.7 mW), every family's worst slew (143 to 159 ps against 113 to 116 ps) and the request
  data's worst slack (219.0 against 227.3 ps).
- The main testbench alone leaves two mutants of the default draw alive, which a release counts.
  The extra benches catch them, but they reach inside the design and do not count at a release:
  `rtl/cst_secded54_dec.sv:41` (a column of the frame decoder that ECC_INJECT cannot reach) and
  `rtl/cst_reg_core.sv:263` (bit 13 of the register read data). The partition's main bench leaves
  `rtl/cst_bg_output.sv:133` alive. Draws with `--seed 2` and `--seed 3` caught 24 and 28 of 30;
  `doc/plan.rst`, section Mutant draws beyond the default, names every survivor and why the main
  bench misses it.
- The testbench does not reach the windows in which the reference model and the RTL differ. The
  model takes operations in the order in which the ports accept them, and the RTL checks ownership
  in the order in which headers reach the ownership stage, which back-pressure can change. For a
  slot whose CLAIM or RELEASE is still in flight the model accepts either outcome. The model also
  applies a register write when its transfer ends, while the request crossbar samples the depth
  limit a few cycles after the port takes the header, and no run places a write in that window.
- The top's repair works against the partition's timing views, not against its port budgets, so
  its share of each boundary path moves from one layout to the next. Fences in front of the pin
  fields hold the registers that meet the partition's pins, and the flow sizes up the small
  inverters that setup repair puts behind a partition output (three groups over budget in run 85).
- The top's timing moves a long way with small changes: with 1.3's flow, the spare groups of 1.3.1
  alone took setup from +136.4 to +53.6 ps (run 81). The routed repair now aims at 130 ps.
- The whole unit places 145,479 cells (145,232 in 1.3) against the requirements' estimate of about 104,000.
  Synthesis alone gives 4 x 23,709 + 21,450 = 116,286, and the clock trees, repair and the bus
  plan's repeaters add the rest, and 1.3.1's 150 more spare cells. The top alone synthesizes to
  1.8 times its estimate of 12,000.
- The pipeline Murphi model was not run again for releases 1.1 to 1.3.1, whose changes lie outside
  the bank group's logic.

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
| `make own-checks`, `make own-checks-negative` | Scan shift, four-state reset, targets, flat timing, clock slew, the coupling estimate of the top and of flat timing, and the spare reach of the routed top, and each on a bad input; a miss listed in `signoff/pending` under its key is reported as open |
| `make buffers`, `make census` | Repair and hold buffers of the final layouts by kind and cause; cells, spares and repair buffers by unit, kind, region and net family; the top's bus families with their buffers, wire by layer, worst slew and slack, reach and the band's cuts; the top's coupling by class and layer, the clock trunk's tracks and the wires over the copies (`CENSUS_BUILD` takes another build folder) |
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
