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

The picture shows the routed top of release 1.1: eight partitions in
one row, the centre with the pointer engine and crossbar, and the north
strip with the transport registers over them.

## Status

One `make signoff THREADS=8 SIGNOFF_OPTIONS=--release` of commit `125d9ab`
from a clean checkout with an empty build folder (80 minutes) gave
SIGNOFF PASS under the release bars for `deskew_lane` (29 passed) and for
`caliban_dsk` (31 passed), and every own check of that run passed: item 7
rules on the final DEFs and on both abstracts, utilization, channels, SLVT,
flat timing and skew across the hierarchy, scan shift, four-state reset,
equivalence, flow results and the top's Liberty against its layout; its
hand-off manifest gives PASS (release) for each level and a clean worktree
(runs/one_build_m3_grid.rst). This is release 1.1. Its top has the M3 grid,
the word registers over the partition pins and the moved late clock gates
of runs/global_route_overflow.rst, which start detailed routing from 190
tracks of overflow instead of 1,517. The partition is the same as in
release 1.0. Commits after `125d9ab` change only documents and run
records. runs/runs.csv and the run records in runs/ give the history.

Targets of the specification against the one build of commit `125d9ab`
(one `make signoff SIGNOFF_OPTIONS=--release` from a clean checkout with an
empty build folder, 8 threads; runs/one_build_m3_grid.rst):

| target | limit | measured | check |
|---|---|---|---|
| sustained throughput per member | >= 15 words in 16 cycles | 15.000 | sign-off bench, `+test=workload` |
| latency, member pins to slice outputs | <= 16 cycles | 12 | same run |
| partition sign-off, all modes and corners | SIGNOFF PASS | PASS (release): setup +123.0 ps, hold +11.6 ps | `signoff run signoff/deskew_lane.toml --release` |
| top sign-off, all modes and corners | SIGNOFF PASS | PASS (release): setup +2.0 ps, hold +17.0 ps | `signoff run signoff/caliban_dsk.toml --release` |
| flat setup and hold, both levels with parasitics | >= 0 | SS +6.0 / +27.8 ps, FF +203.2 / +7.8 ps | `make flat-timing` |
| clock skew across the hierarchy | <= 120 ps | 112.3 ps SS, 70.0 ps FF (spread of clk latency over 29,169 register clock pins) | `make flat-timing` |
| partition utilization | 62% | 61.5% routed | `make check-targets` |
| channels between partitions | <= 12 um | 10.8 um | `make check-targets` |
| SLVT share | <= 35% of cells | 0% at every level | `make check-targets` |
| item 7 rules on the final DEFs | 0 violations | 0 at both levels (partition 6 of 6 passed, top 9 of 9: padding, reserved M6 traced west to east, reserved M7, clock layers, both abstracts with every reserved track open) | `make check-rules` |
| static IR drop | 1% partition, 2% top | partition 0.90%; top 1.43% VDD, 1.72% VSS | sign-off `ir` |
| router violations | 0 | 0 at both levels | `make check-flow-results` |
| DRC of the merged GDS | no class beyond a stock block's | pass at both levels | sign-off `drc` |
| router-rule check of the routed wires | no marker | pass at both levels | sign-off `routing` |
| equivalence, routed netlists against RTL | proved | both levels EQUIVALENT | `make equivalence` |
| scan shift through every chain | all chains | 4 of 4 partition, 16 of 16 top | `make check-scan` |
| control outputs known after reset, four-state | all | pass on synthesized and stitched netlists of both levels | `make check-reset-x` |
| coverage, lines and branches | >= 90% | 100% and 100% at both levels (one exclusion) | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20, partition 28 of 30 and 18 of 20 | sign-off `mutants` |
| top Liberty against the routed top | 2% or 2 ps | 12,626 arcs at SS and at FF, 0 misses | `make check-models` |
| cells, partition / top's own | estimates 30,000 / 37,000 | 9,621 / 73,308 routed (5,691 / 28,679 synthesized) | `make gds` |

## Releases

Release 1.1 is the one build of commit `125d9ab` above, which built, signed
off and collected the hand-off views of both levels; its
`build/handoff/manifest.toml` names that commit, a clean worktree and PASS
(release) for each level. Release 1.0 was the one build of commit `fb88899`
(runs/one_build.rst), with the same partition and the earlier top layout,
which started detailed routing from 1,517 tracks of overflow. The
integration notes (doc/integration.rst) give what every release shares,
and their Section 10 the figures of one release build, written by
`make release-figures RELEASE=... RELEASE_BUILD=...` from its sign-off
reports and check logs, with the figures that changed between releases in
its Table 10.1. The pin map, outline,
supply straps, bumps, reserved tracks, modes and budgets are the same in
both. Verdicts of release 1.1 under `--release`:

| level | verdict | open |
|---|---|---|
| `deskew_lane` | SIGNOFF PASS (29 passed) | none |
| `caliban_dsk` | SIGNOFF PASS (31 passed) | none |

Open items of the release:

- global routing of the top ends with 209 tracks of overflow (M2 91, M4
  71, M6 37), and detailed routing starts from 190 tracks on 189 gcell
  edges, which it clears with no violation. What is left lies where the
  middle transport stages pile against their placement regions, at the
  hold buffers of partition 4's command stage and in the crossbar (row
  `route_overflow` in `signoff/pending`, runs/global_route_overflow.rst);
- six surviving mutants (partition 15, 16, 96, 97; top 7, 91), above the
  bars, whose reasons are in tb/README.rst (simulation, not proof); the run
  `release_lead` steps one member's lead across the release bound one word
  at a time and catches none of them;
- the release rule at its bound depends on which member leads: with member
  0 leading, the group is released at a lead of 447 words, with member 4
  leading only at 446, because the engine takes its reference MFN from the
  lowest active member one cycle late; the specification gives the rule in
  the engine's counts but not the cycle at which they are judged (tb/README.rst,
  test plan);
- the repair of clock nets off their layers (runs/clock_layer_rerouting.rst)
  cleared every net on this build, but it rests on the router finding room
  and is not proved for every placement;
- the flow's own extraction reads some paths up to 6 ps better than the
  sign-off's (runs/global_route_overflow.rst, section 6), so the top's
  sign-off setup slack (+2.0 ps) is below the flow's (+5.5 ps);
- power and IR drop count each SRAM at the power its Liberty and the
  sign-off configuration give, and the SRAM's timing comes from one
  Liberty view for every corner, so those figures are estimates.

## Use

The test command is

    make ci

which runs `scripts/ci_steps.sh`: the sign-off command's lock, design,
bench, coverage and mutant checks on both levels, the layout flow of both
levels at full size through detailed routing and GDS, the check of router
violations and final slack against `signoff/pending`, the floorplan, supply,
equivalence, scan, reset, flat-timing and model checks with their bad
inputs, the rule check's bad inputs, and `signoff run --early` on both
placed levels. A check whose miss is listed in `signoff/pending` is reported
as a listed miss. The run ends with a line `ci: N passed, N listed misses,
N failed`. On a clean clone of commit `866d175` with an empty home folder
it took 29 minutes on the shared machine and ended with 23 passed, 0 listed
misses and 0 failed (and the same in 30 minutes on `9486e5b`, the last
change of the flow); later commits change only documents.

`make gds views handoff` builds both levels to GDS and collects the
hand-off views (GDS, LEF abstract, Liberty of each corner, netlist, SPEF and
SDC of each mode) with the item 7 rule report in `build/handoff/`. Its
`manifest.toml` lists every file with its size and sha256, the commit of
the build and each level's sign-off verdict. `make check-models` compares
the top's SS and FF Liberty models with the routed top. `make signoff`
rebuilds every level, signs off the partition and then the top, runs every
own check and collects the hand-off; `SIGNOFF_OPTIONS=--release` applies the
release bars. `make model` runs the protocol models. Integration notes for
the chip team are in doc/integration.rst.

The project needs the installed `signoff` command (the sign-off), OpenROAD
and OpenSTA, KLayout, Verilator, Yosys, rumur, and the team's synthesis,
layout, simulation and equivalence tools. Which tool runs each step, and
their versions, is in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.

## RTL

The RTL was frozen at commit `18122d6`. It changed once since, at commit
`53b3872`, for a failing testbench run: an admitted member that leads the
group by more than its store wrapped its count of unread words and was
never dropped (runs/admission_past_store.rst, design review CR-1). The
outlines that 62% partition utilization gives after the first routed run
(design review DR-9), with the top sized from them, are locked as goals:

| level | width | height | die area |
|---|---|---|---|
| `deskew_lane` | 132.624 um | 91.008 um | 12,070 um2 |
| `caliban_dsk` | 1,307.232 um | 163.392 um | 213,591 um2 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/` (partition), `top/` |
| `tb/`, `model/` | testbench, gate-level scan and reset benches (`tb/scan`), reference model, protocol models (`model/murphi`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`lib/`), per-level scripts and the abstract script |
| `tools/` | tool commands, synthesis script, hooks and tool notes |
| `signoff/` | sign-off configurations, locked limits, bump feed points, pending list |
| `doc/` | specification, interface, flow notes, review table, integration notes |
| `runs/` | run table, sign-off figures, run records, pictures |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
