# Caliban-DSK

Caliban-DSK is the resize deskew store between the eight FlexO FEC decoders
and the OTUCn framer of a 1.6 Tb/s OTN line chip. It aligns the 200G members
of a group, releases them together on a common multiframe and delivers the
ODUC16 signal as sixteen 100G slices in logical order on a 2,048-bit bus.
Members are admitted and retired at a multiframe boundary without loss. The
block is built on ASAP7 for 1.41 GHz at the slow corner, as eight hardened
partitions (`deskew_lane`, four `fakeram_256x128` SRAMs each) and a top
(`caliban_dsk`).

![caliban_dsk routed](runs/pictures/caliban_dsk_final.png)

The picture shows the routed top: eight partitions in one row, the centre
with the pointer engine and crossbar, and the north strip with the transport
registers over them.

## Status

The partition and the top each passed a whole sign-off run (SIGNOFF PASS)
on the layout scripts of commit `a99b91b`, the top with DRC of the merged
GDS, IR drop, the router-rule check, timing, slew and load in both modes at
every corner, LVS, equivalence, gate-level simulation, mutants and the
levels check among its 29 checks. Those were two runs on one build, not yet
one `make signoff` from a clean checkout. Since then the top's detailed
route takes its non-leaf clock nets first (commit `c164931`, run
`top_route_22`), which clears the item 7 clock-layer rule; that layout has
not had a whole sign-off run, and its flow setup slack is +1.8 ps against
+5.6 ps before. The design is therefore not signed off at its last commit.
The RTL is frozen (last section). Sign-off figures below come from the runs
on `a99b91b`, rule and flow figures from `top_route_22`; runs/runs.csv and
the run records in runs/ give the history.

Targets of the specification against measured results:

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput per member | >= 15 words in 16 cycles | 15.000 | sign-off bench, `+test=workload` |
| latency, member pins to slice outputs | <= 16 cycles | 12 | same run |
| partition sign-off, all modes and corners | SIGNOFF PASS | PASS: setup +123.0 ps, hold +11.6 ps | `signoff run signoff/deskew_lane.toml` |
| top sign-off, all modes and corners | SIGNOFF PASS | PASS on `a99b91b`: setup +6.6 ps, hold +18.5 ps; electrical 13 of 13; not rerun on `top_route_22` (flow setup +1.8 ps, hold +20.0 ps) | `signoff run signoff/caliban_dsk.toml` |
| flat setup and hold, both levels with parasitics | >= 0 | SS +6.2 / +27.8 ps, FF +210.8 / +11.6 ps | `make flat-timing` |
| clock skew across the hierarchy | <= 120 ps | 108.2 ps SS, 63.7 ps FF (spread of clk latency over all register and SRAM clock pins) | `make flat-timing` |
| partition utilization | 62% | 61.5% routed | `make check-targets` |
| channels between partitions | <= 12 um | 10.8 um | `make check-targets` |
| SLVT share | <= 35% of cells | 0% at every level | `make check-targets` |
| item 7 rules on the final DEFs | 0 violations | 0 at both levels (`top_route_22`: padding, reserved M6 traced west to east, reserved M7, clock layers) | `make check-rules` |
| north strip wires at the widest cut | <= 70% of M4 and M6 tracks | 56% west, 52% east | top placement log |
| static IR drop | 1% partition, 2% top | partition 0.90%; top 1.69% VDD, 1.85% VSS | sign-off `ir` |
| router violations | 0 | 0 at both levels | `make check-flow-results` |
| DRC of the merged GDS | no class beyond a stock block's | pass at both levels (top: 446 of 2,227 windows) | sign-off `drc` |
| router-rule check of the routed wires | no marker | pass at both levels, 0 markers | sign-off `routing` |
| equivalence, routed netlists against RTL | proved | both levels EQUIVALENT | `make equivalence` |
| scan shift through every chain | all chains | 4 of 4 partition, 16 of 16 top | `make check-scan` |
| control outputs known after reset, four-state | all | pass on synthesized and routed netlists | `make check-reset-x` |
| coverage, lines and branches | >= 90% | 100% and 100% at both levels (one exclusion) | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20, partition 28 of 30 and 18 of 20 | sign-off `mutants` |
| cells, partition / top's own | estimates 30,000 / 37,000 | 9,621 / 76,709 routed (5,691 / 28,643 synthesized) | `make gds` |

## Use

The test command is

    make ci

which runs `scripts/ci_steps.sh`: the sign-off command's lock, design,
bench, coverage and mutant checks on both levels, the layout flow of both
levels at full size through detailed routing and GDS, the check of router
violations and final slack against `signoff/pending`, the floorplan, supply,
equivalence, scan, reset and flat-timing checks with their bad inputs, and
`signoff run --early` on both placed levels. A check whose miss is listed in
`signoff/pending` is reported as a listed miss. The run ends with a line
`ci: N passed, N listed misses, N failed`. On a clean clone of commit
`7ce15ca` it took 22 minutes and ended with 21 passed, 0 listed misses and
0 failed.

`make gds views handoff` builds both levels to GDS and collects the
hand-off views (GDS, LEF abstract, Liberty of each corner, netlist, SPEF and
SDC) with the rule report in `build/handoff/`. Its `manifest.toml` lists
every file with its size and sha256, the commit of the build and each
level's last sign-off verdict. `make check-models` compares the top's SS
and FF Liberty models with the routed top. `make signoff` rebuilds every level, signs off the
partition, then the top, and runs every own check. `make model` runs the
protocol models.

The project needs the installed `signoff` command (the sign-off), OpenROAD
and OpenSTA, KLayout, Verilator, Yosys, rumur, and the team's synthesis,
layout, simulation and equivalence tools. Which tool runs each step, and
their versions, is in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.

## Closed and open

Closed: specification and interface, review table, RTL at full size,
reference model and testbench (with a run for the release at the backlog
bound), constraints by mode, synthesis, floorplans sized from the routed
partition and the measured north-strip wires, power grids with reserved
tracks, partition supply pins at the top's via points and a mesh to M9,
scan swap, stitching and port gating, clock trees with the skew across the
hierarchy within its target, routing of both levels without violations,
the top's timing ECO, GDS, hand-off views, partition sign-off, and at the
top DRC, IR drop, slew and load, the router-rule check, port skew and flat
timing.

Closed since the last sign-off runs: the item 7 clock-layer rule at the top
(runs/clock_layers_and_overflow.rst).

Open:

- one whole `make signoff` from a clean checkout on the current layout,
  which has not been run;
- the clock-first route that clears the clock-layer rule on this build left
  14 shapes on 2 `cfg_clk` nets on a rebuilt placement, so it is not yet
  robust;
- global routing of the top ends with 1,440 tracks of overflow (listed in
  `signoff/pending`), which detailed routing clears;
- six surviving mutants (four of the partition, two of the top), whose
  reasons are in tb/README.rst;
- the hand-off abstracts carry an obstruction on every reserved M6 and M7
  track, which the chip's router would read as blocked;
- release 1.0; the integration notes (doc/integration.rst) carry the figures of `top_route_21`.

## RTL freeze

The RTL is frozen at commit `18122d6`. The outlines that 62% partition
utilization gives after the first routed run (design review DR-9), with the
top sized from them:

| level | width | height | die area | run |
|---|---|---|---|---|
| `deskew_lane` | 132.624 um | 91.008 um | 12,070 um2 | `lane_route_3` (61.3% routed) |
| `caliban_dsk` | 1,307.232 um | 163.392 um | 213,591 um2 | `top_eco` runs of runs/runs.csv |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/` (partition), `top/` |
| `tb/`, `model/` | testbench, gate-level scan and reset benches (`tb/scan`), reference model, protocol models (`model/murphi`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`lib/`) and per-level scripts |
| `tools/` | tool commands, synthesis script, hooks and tool notes |
| `signoff/` | sign-off configurations, locked limits, bump feed points, pending list |
| `doc/` | specification, interface, flow notes, review table, integration notes (doc/integration.rst) |
| `runs/` | run table, run records, pictures |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
