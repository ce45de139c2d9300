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

<img src="runs/cst_top_route.png" width="360" alt="Routed top level with its four bank group partitions"> <img src="runs/cst_bank_group_route.png" width="300" alt="Routed bank group partition">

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
| 1.4 | d240361 | f644d4a | The partition's margin under the coupling estimate, the top laid again on the new partition |
| 1.5 | 9047d6e | 0135dc0 | The top's own paths under the coupling estimate, on 1.4's partition |
| 1.5.1 | f951e6c | bea8a85 | A register write that meets a fabric reset takes effect whole or not at all; the top laid again with its output stages fenced |
| 1.5.2 | 862727a | 59f1953 | The own checks of 1.5.1 met: the copies timed at FF under the coupling estimate, hold at the placed stages on the kit's wire prices, a third repair pass |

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

The figures of release 1.5.2 come from its release run, `make signoff SIGNOFF_FLAGS=--release
THREADS=6 FLOW_THREADS=6` at 862727a, from a clean clone beside the project's checkout with an
empty build folder (layout run 123 in `runs/README.rst`, 140 minutes, exit 0). It built both
levels, ran the sign-off command on `cst_bank_group` and `cst_top` under the release bars, both
SIGNOFF PASS, and then the own checks and the view checks, which passed. Release 1.5.1's figures
come from its release run at f951e6c. The partition of 1.5.2 is 1.4's, byte for byte, and the
top's DEF equals that of the candidate, layout run 122. Excerpts are in `runs/*_signoff.txt`,
`runs/flat_timing_paths.txt` and `runs/coupling_estimate.txt`, and the record that the runs
compared their figures with in `runs/signoff.csv`. Power, IR drop and paths through the macros
rest on the macros' typical-only views and are estimates.

| Target | Required | Partition, 1.4 to 1.5.2 | Top, 1.5.1 | Top, 1.5.2 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks under the release bars | SIGNOFF PASS, 30 checks under the release bars | SIGNOFF PASS, 30 checks under the release bars |
| Setup at SS, 1,111 ps | slack >= 0; 1.5: top at least +131.0 ps | +46.3 ps | +143.0 ps | +139.1 ps |
| Hold at FF | slack >= 0; 1.5 at least +9 ps | +10.3 ps | +17.1 ps | +17.0 ps |
| Flat timing across both levels, func and shift, SS and FF | slack >= 0, every copy within its port budgets; 1.5 setup at least +56.9 ps, hold at least +9 ps |  | setup +66.9 ps, hold +10.3 ps, 40 of 40 port groups in every session (`runs/flat_timing_paths.txt`) | setup +66.9 ps, hold +10.3 ps, 40 of 40 port groups in every session (`runs/flat_timing_paths.txt`) |
| Coupling estimate, the top's own paths (own check) | 1.5: slack >= 0, setup at SS, hold at SS and FF with the credit, func and shift, in the top's sessions and the flat run |  | setup +12.2 ps at SS; hold above +20 ps at SS, and -3.9 ps at FF with the credit at one end, `spare_03_flop0` to `scan_out[4]` (open, `coupling_top`) | setup +18.8 ps at SS; hold above +20 ps at SS and +1.4 ps at FF with the credit |
| Coupling estimate, boundary paths (own check) | slack >= 0 |  | setup above +20 ps; hold -2.0 ps at FF at one end, `u_bank_group1/ecc_uncorrected[0]` to `u_reg_core.bank_increment[9]` (fails) | setup above +20 ps; hold +3.2 ps at FF |
| Coupling estimate, paths inside the partition (own check) | slack >= 0 alone and in every copy of the flat run | alone: setup +8.3 ps, hold +2.1 ps; flat: +8.4 and +2.1 ps |  |  |
| Spare reach, routed | every cell within 25 um of a full group | 23.6 um, 390 spares in 26 groups | 22.1 um, 52 groups | 22.1 um, 52 groups |
| Throughput, workload run | 500 per 1,000 cycles | 500 | 500 | 500 |
| Return latency, every port to every bank group | <= 24 cycles | 21 | 21, all 16 pairs | 21, all 16 pairs |
| Partition utilization | sized at 56%; routed at most 57.2% without spares (own check) | 57.2% routed, 56.81% without the spares |  |  |
| Die area, outline and pins | 1.1 outlines; the partition's core fixed and every pin where 1.3.1 has it | 142.13 x 102.06 um = 14,506 um2, 394 signal pins at their 1.3.1 places | the same | the same |
| SLVT share | <= 35% of cells | 1.5% | 3.5%, 2.0% over all cells | 3.6%, 2.0% over all cells |
| Static IR drop | 1% partition, 2% top, 3% together | 0.56% | 1.53%, 2.10% through both levels | 1.53%, 2.10% through both levels |
| DRC, LVS | clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean | 0 judged markers, LVS clean |
| Power (workload, TT) | 1.5: top's own at most 16.5 mW, unit at most 169.3 mW (own check); partition at most 38.3 mW | 37.8 mW | 167.4 mW (16.1 mW own) | 167.3 mW (16.0 mW own) |
| Mutants, lines and branches covered | 85%, 90%; main bench no fewer than 29 and 28 of 30 | 29 of 30, 100% and 100% | 28 of 30 (main bench), 99.8% and 99.2% | 28 of 30 (main bench), 99.8% and 99.2% |
| Buffers of the top | repeaters, repair and hold together at most 8,210 (own check) |  | 8,873: 3,654 repeaters, 668 electrical and 214 setup repair, 4,337 hold; port buffers, outside the count, 628; over the cap, open (`buffer_cap_top`) | 8,046: 3,476 repeaters, 668 electrical and 162 setup repair, 3,740 hold; port buffers, outside the count, 628 |
| Hand-off views | each checked by another tool | 10 of 10 checks | 10 of 10 checks, netlist proved against the RTL (run on the release build after the run) | 10 of 10 checks, netlist proved against the RTL |
| Scan shift | every chain | 4 chains | the same | the same |
| Synthesized cells | top at most 24,000 | 23,709 (`RECONV_ENTRIES` = 4) | 21,510 | 21,510 |

### The coupling estimate on 1.4 and 1.5 (1.5.1 and 1.5.2 in the table of targets)

The sign-off command has no crosstalk analysis. `make coupling` and `make flat-coupling` estimate
the delay that coupling can add or take away: each SPEF of the sign-off run is read as late
parasitics with every coupling capacitor at twice its value and as early parasitics without it,
clock branches included (`doc/plan.rst`, section Coupling). `make coupling` times the top with its
copies as views and the partition alone, and `make flat-coupling` times both levels flat, with
paths classed by the pins that they pass through. Hold paths from inputs whose delay counts from a
reference pin get the reconvergence credit that the timer leaves out. Worst slack in ps over func
and shift, failing endpoints in brackets, as timed and then with the credit after the slash:

| Level and verdict | 1.4 (d240361) | 1.5 (9047d6e) |
|---|---|---|
| Partition alone, register paths, setup at SS | +8.3 | +8.3 |
| Partition alone, register paths, hold at FF | +2.1 | +2.1 |
| Flat, inside one copy, setup at SS | +8.4 | +8.4 |
| Flat, inside one copy, hold at FF | +2.1 | +2.1 |
| Flat, boundary, setup at SS | +17.4 | above +20 |
| Flat, boundary, hold at FF | -10.1 (1) / +5.9 | -12.3 (2) / +6.3 |
| Top and flat top only, setup at SS | -42.0 (21) | +21.3 |
| Top and flat top only, hold at SS | -114.6 (2,136) / -36.8 (409) | -73.6 (1,967) / +17.9 |
| Top and flat top only, hold at FF | -85.8 (2,512) / -25.9 (1,377) | -61.8 (2,167) / +2.1 |

The top's own paths now meet the estimate and gate like the other two classes. The request entry's
clock gates are clocked one trunk stage early behind buffers of their own, and the repair under the
estimate runs in two passes, with each input's hold credit in its early input delay
(`runs/top_own_coupling.rst`).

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
and worst slacks of 265.8, 219.0, 472.8 and 157.8 ps in the order of the table. Release 1.4's top
has worst slews of 150.5, 187.8, 157.1 and 164.6 ps and worst slacks of 135.9, 236.4, 481.9 and
166.5 ps, and release 1.5's 166.6, 194.1, 162.8 and 171.3 ps and 136.2, 227.6, 531.1 and 166.2 ps.
Release 1.5.1's top (layout run 120) has worst slews of 150.3, 187.8, 164.5 and 233.8 ps and
worst slacks of 244.2, 215.6, 218.5 and 169.6 ps, so its request data misses release 1.2's 227.3 ps
by 11.7 ps, where 1.5 met it by 0.3 ps. Release 1.5.2's top (layout run 122) has worst slews of
150.3, 181.9, 162.4 and 250.7 ps and worst slacks of 226.2, 211.9, 249.2 and 195.3 ps.

The top's hold buffers by cause, 1.2 and 1.3: request data inputs 536 and 678, request header
inputs 91 and 244, functional paths 486 and 1,715, scan links 82 and 194, queue macro inputs 18 and
157, other ports 9 and 14. The plan fixes the stages between each request pin and its gated
ingress register (a repeater at the pin, another past 125 um of reach), so the count behind the
request data now follows only that register's clock arrival against the ports' mean: 534, 529 and
678 in layout runs 60, 64 and 66, against 305 to 1,766 in releases 1.0 to 1.2.

## What is closed and what is open

Closed: release 1.5.2 is signed off. Both levels end SIGNOFF PASS in one whole run under the release
bars with the locked limits, and the own checks and the view checks pass in the same run
(`runs/register_write_reset.rst`). Release 1.5.1 mended the register slave, so that a register
write in flight when `hresetn` falls takes effect with the data that the master drove before its
reset, or not at all. The slave takes the write data at the first data-phase edge and starts the
handshake only once its synchronized reset shows the edge after it. The resets run of the
testbench sweeps a fabric reset with the master reset at the pin through a write's data phase at
four clock settings; it fails on release 1.5's slave and passes now. Release 1.5.2 changes the
top's flow alone: the coupling repair times the copies at FF on a partition view under the
estimate and runs in three passes, and the placed stages repair hold at the kit's wire prices. It
meets the top's buffer cap and the estimate's hold on the top's own paths and on the boundary,
which 1.5.1 missed. The partition is release 1.4's, which keeps its checksums and its sign-off
record. The interface and the integration notes settle the eight outcomes that could not be read
or were false.

Open, each also listed in `tb/pending` under a key of the project's own:

- The sign-off command has no crosstalk analysis: it times each coupling capacitor grounded at its
  value. The project's own estimate covers delay only, with a Miller factor of 2 on late paths and
  none on early ones, which is not a strict bound: a neighbour with a faster edge than the victim's
  pushes it further. Glitch noise on a quiet net is not measured at all.
- The bus plan's own targets against release 1.2 stay missed: the top's own power (16.0 against
  14.7 mW), every family's worst slew (150 to 251 ps against 113 to 116 ps) and the request data's
  worst slack (211.9 against 227.3 ps, met by 0.3 ps in 1.5). `make census` gives them on the
  release's layout.

Open, and known weaknesses:

- Global placement of the top changes with the thread count and follows small netlist changes
  chaotically (layout runs 114 to 119), and the router rests on some placements with tens of
  thousands of violations left. The flow pins 6 threads; the route stage fails plainly where the
  router rests.
- The top's port registers lie within 47.6 ps of the mean arrival at SS against the limit of 55.6
  ps (35.0 ps in 1.5). Under the estimate its own paths meet hold at FF by 1.4 ps with the credit
  and setup at SS by 18.8 ps, and the boundary meets hold at FF by 3.2 ps. Its own power leaves
  0.5 mW of 16.5 mW.
- The repair's hold step leaves some ends short where setup under the estimate stands below its
  margin (the request inputs of `g_ingress[3]`, 7.7 ps short in layout run 121). The flow pads them
  with buffers at their pins, up to three, down to 5 ps of setup under the estimate.
- The partition's view under the estimate is the flow's own product for the top's repair and is
  not a hand-off view; it is written from the flow's extraction of the routed partition.
- The repair under the estimate reads the fast corner's hold exactly and the slow corner's on the
  safe side, because one early input delay serves both corners: on release 1.4's top its session
  reads the worst path at SS at -59.9 ps where the check gives -36.8 ps (`make coupling-reading`;
  a session of the slow corner alone reads -36.8 ps). It therefore pads some ends that the check
  passes. Sessions of one corner each met the estimate but broke setup at SS with 1,326 buffers
  (layout run 110).
- The repair times the nets that it changes on its own estimates, without the coupling that the
  estimate drops from early paths, so each pass leaves misses for the next.
- The partition's request inputs meet their own budgets by 0.5 ps at FF and miss by 1.9 ps at SS
  (information only, since the flat run judges them as boundary paths with the top's wires).
- A fall of `hresetn` between a write's address phase and its first data-phase edge drops the
  write, so software that resets the fabric while it writes must write again. The mend costs every
  register transfer three `hclk` cycles. The bench's `step_off_edges` keeps its 40 ps from the
  clock edges only to the nanosecond in Verilator, so older reset cases can change a pin on an
  edge; the new case uses a task that keeps it to the picosecond. The existing "fabric reset in
  every cycle of a register write" case still drives write data through the reset.
- The main testbench alone leaves mutants of the default draw alive, which a release counts:
  `rtl/cst_secded54_dec.sv:41` and `rtl/cst_reg_core.sv:263` at the top, and
  `rtl/cst_bg_output.sv:133` in the partition. The extra benches catch them, but they reach inside the design and do not count at a
  release; `doc/plan.rst`, section Mutant draws beyond the default, names the survivors of earlier
  draws and why the main bench misses them.
- The testbench does not reach the windows in which the reference model and the RTL differ. The
  model takes operations in the order in which the ports accept them, and the RTL checks ownership
  in the order in which headers reach the ownership stage, which back-pressure can change. For a
  slot whose CLAIM or RELEASE is still in flight the model accepts either outcome. The model also
  applies a register write when its transfer ends, while the request crossbar samples the depth
  limit a few cycles after the port takes the header, and no run places a write in that window.
- The reference pin of the inputs' budgets, the register nearest the mean arrival, moves from one
  layout to the next, and the credited hold of each port's ingress moves with it. In release 1.5.1
  the mean `core_clk` arrival fell on a queue macro's clock pin, and the views count the budgets
  from a spare flop 0.12 ps away.
- The whole unit places about 149,000 cells against the requirements' estimate of about 104,000.
  Synthesis alone gives 4 x 23,709 + 21,510 = 116,346, and the clock trees, repair and the bus
  plan's repeaters add the rest. The top alone synthesizes to 1.8 times its estimate of 12,000.
- The own checks do not hold the partition's power cap of 38.3 mW; the README gives it from the
  partition's sign-off report.
- The pipeline Murphi model was not run again for releases 1.1 to 1.5.2, whose changes lie outside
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
| `make own-checks`, `make own-checks-negative` | Scan shift, four-state reset, targets with the release's caps on the top's buffers, the unit's and the top's own power and the partition's utilization without spares, flat timing, clock slew, the coupling estimate of the top, of the partition alone and of flat timing (inside one copy, boundary, the top's own), and the spare reach of both routed levels, and each on a bad input; a miss listed in `tb/pending` under its key is reported as open |
| `make buffers`, `make census` | Repair and hold buffers of the final layouts by kind and cause; cells, spares and repair buffers by unit, kind, region and net family; the top's bus families with their buffers, wire by layer, worst slew and slack, reach and the band's cuts; the coupling of both levels by class and layer, the partition's nets on the estimate's failing paths, the clock trunk's tracks and the wires over the copies (`CENSUS_BUILD` takes another build folder) |
| `make eco-metal ECO_PATCH=script.tcl` | A metal-only ECO on the routed top with its spare cells, into `build/cst_top_eco`; not run by CI or by `make signoff` |
| `make floorplan-pin-table PIN_TABLE_RELEASE=X` | Writes the partition's pin table for the floorplan check from a routed DEF; the committed table is release 1.3.1's |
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
