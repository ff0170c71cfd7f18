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

The design is **not signed off**. The partition passed its whole sign-off
run (SIGNOFF PASS) on its routed layout. The top is routed without router
violations; its whole sign-off run passed timing in both modes at every
corner (36 of 36 items), electrical limits, equivalence, crossings, LVS,
power and gate-level simulation, while its IR-drop, DRC, router rule, clock
and levels checks had not finished, so these stand open in
`signoff/pending` with the figures of the last run that reached them. The
RTL is frozen (last section). Figures come from the runs named in the table,
on the RTL of commit `18122d6` and the layout scripts of commit `0ec65d9`;
runs/runs.csv and runs/routing.rst give the history.

Targets of the specification against measured results:

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput per member | >= 15 words in 16 cycles | 15.000 | sign-off bench, `+test=workload` |
| latency, member pins to slice outputs | <= 16 cycles | 12 | same run |
| partition sign-off, all modes and corners | SIGNOFF PASS | PASS: setup +122.8 ps, hold +5.4 ps | `signoff run signoff/deskew_lane.toml` |
| top setup, hold, slew and load, all modes and corners | >= 0, within limits | slack 36 of 36 and electrical 13 of 13 items pass | `signoff run signoff/caliban_dsk.toml` |
| flat setup and hold, both levels with parasitics | >= 0 | SS +10.0 / +31.8 ps, FF +219.3 / +11.6 ps | `make flat-timing` |
| clock skew across the hierarchy | <= 120 ps | 140.2 ps SS, 77.7 ps FF (spread of clk latency over all register and SRAM clock pins) | `make flat-timing` (miss) |
| partition utilization | 62% | 61.3% routed | `make check-targets` |
| channels between partitions | <= 12 um | 10.8 um | `make check-targets` |
| SLVT share | <= 35% of cells | 0% at every level | `make check-targets` |
| item 7 rules on the final DEFs | 0 violations | padding, reserved M6 (traced west to east) and M7: 0; clock layers: misses | `make check-rules` (miss) |
| north strip wires at the widest cut | <= 70% of M4 and M6 tracks | 54% west, 52% east | top placement log |
| static IR drop | 1% partition, 2% top | partition 0.59%; top 4.46% on the first routed top with 0.4 um M8 and M9, not yet rerun on the 1.6 um mesh | sign-off `ir` (open) |
| router violations | 0 | 0 at both levels | `make check-flow-results` |
| equivalence, routed netlists against RTL | proved | both levels EQUIVALENT | `make equivalence` |
| scan shift through every chain | all chains | 4 of 4 partition, 16 of 16 top | `make check-scan` |
| control outputs known after reset, four-state | all | pass on synthesized and routed netlists | `make check-reset-x` |
| coverage, lines and branches | >= 90% | 100% and 100% at both levels (one exclusion) | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | top 29 / 19, partition 28 / 18 | sign-off `mutants` |
| cells, partition / top's own | estimates 30,000 / 37,000 | 9,472 / 79,690 routed (5,695 / 28,643 synthesized) | `make gds` |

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
`073aa8c` it took 26 minutes and ended with 20 passed, 1 listed miss (flat
timing, for the skew) and 0 failed.

`make gds views handoff` builds both levels to GDS and collects the
hand-off views (GDS, LEF abstract, Liberty of each corner, netlist, SPEF and
SDC) in `build/handoff/`. `make signoff` rebuilds every level, signs off the
partition, then the top, and runs every own check. `make model` runs the
protocol models.

The project needs the installed `signoff` command (the sign-off), OpenROAD
and OpenSTA, KLayout, Verilator, Yosys, rumur, and the team's synthesis,
layout, simulation and equivalence tools. Which tool runs each step, and
their versions, is in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.

## Closed and open

Closed: specification and interface, review table, RTL at full size,
reference model and testbench, constraints by mode, synthesis, floorplans
sized from the routed partition and the measured north-strip wires, power
grids with reserved tracks and a mesh to M9, scan swap, stitching and port
gating, clock trees, routing of both levels without violations, the top's
timing ECO, GDS, hand-off views, and partition sign-off.

Open, each with its figure in `signoff/pending`: the top's IR drop, DRC,
router rule, clock and levels checks, the clock-layer rule on parts of some
routed tree nets, the clock skew across the hierarchy at the slow corner,
and a testbench case for the release backlog.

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
| `doc/` | specification, interface, flow notes, review table |
| `runs/` | run table, run records, pictures |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
