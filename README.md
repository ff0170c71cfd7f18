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

The picture shows the routed top of release 1.3: eight partitions in
one row, the centre with the pointer engine and crossbar, and the north
strip with the transport registers over them.

## Status

Release 1.3 is the one build of commit `f536fff` by
`make signoff THREADS=8 SIGNOFF_OPTIONS=--release` from a clean checkout
with an empty build folder (90 minutes, runs/one_build_release_1_3.rst).
It gave SIGNOFF PASS under the release bars at both levels: `deskew_lane`
(29 passed) and `caliban_dsk` (31 passed), and every own check of that
run passed. Release 1.3 mends five faults of the pointer engine and the
commit result that were seen at the ports (design review CR-2 to CR-6,
runs/release_1_3_engine_faults.rst): naming after a missed marker, an
admitted member whose marker N is bad, the release bound when the leader is
not the lowest active member, a core reset at the end of the commit
handshake, and the lock-loss count of a commit with new frame sizes. Each
has a testbench run that fails on the RTL of release 1.2 and passes on
release 1.3. Three of the top's first layouts of the new RTL missed setup
in the engine by 2.9 to 11.5 ps, and each path was shortened in the RTL;
the top's last ECO round now also repairs hold of the reset bypass in test
mode. The partition's RTL and layout are those of
release 1.2. One target of release 1.2 is still missed: the top's global
routing ends with overflow (row `route_overflow` in `signoff/pending`).

Release 1.2 recovered area and power at the top by removing the causes of
its repair cells (runs/repair_census.rst, runs/release_1_2_closure.rst),
with three M6 supply pairs in the south strip and the top's ECO rounds and
final timing on the open extractor's parasitics. Commits after `f536fff`
change only documents and run records. runs/runs.csv and the run records
in runs/ give the history.

Table of the specification's targets and of the last releases' targets,
for the one builds of release 1.3 and release 1.2
(runs/one_build_release_1_3.rst and runs/one_build_release_1_2_rebuild.rst):

| target | limit | release 1.3 | release 1.2 | check |
|---|---|---|---|---|
| sustained throughput per member | >= 15 words in 16 cycles | 15.000 | 15.000 | sign-off bench, `+test=workload` |
| latency, member pins to slice outputs | <= 16 cycles | 12 | 12 | same run |
| engine faults of release 1.2 (design review CR-2 to CR-6) | each run passes | 5 of 5 pass; each fails on the RTL of `3ae2eb6` | -- | sign-off bench |
| partition sign-off, all modes and corners | SIGNOFF PASS | PASS (release): setup +144.6 ps, hold +4.5 ps | PASS (release): setup +144.6 ps, hold +4.5 ps | `signoff run signoff/deskew_lane.toml --release` |
| top sign-off, all modes and corners | SIGNOFF PASS | PASS (release): setup +24.4 ps, hold +8.1 ps | PASS (release): setup +4.2 ps, hold +8.1 ps | `signoff run signoff/caliban_dsk.toml --release` |
| static IR drop | 1% partition, 2% top | partition 0.90% VDD, 0.88% VSS; top 1.74% VDD, 1.69% VSS | partition 0.90% VDD, 0.88% VSS; top 1.68% VDD, 1.71% VSS | sign-off `ir` |
| hold buffers of the top (release 1.2) | <= 10,000 | 6,238 | 8,979 | `make census` |
| cell area of the top's own cells (release 1.2) | <= 9,250 um2 | 9,000.0 um2 | 9,146.4 um2 | sign-off `placement` |
| power of the top's own cells, workload (release 1.2) | < 64.0 mW | 63.2 mW | 62.6 mW | sign-off `power` |
| power of the block, workload (release 1.2) | < 367.8 mW | 364.6 mW | 364.0 mW | sign-off `power` |
| global-route overflow where detailed routing starts (release 1.2) | 0 | **207 tracks** (pending) | **205 tracks** (pending) | router log |
| flat setup and hold, both levels with parasitics | >= 0 | SS +24.4 / +15.2 ps, FF +204.7 / +6.9 ps | SS +4.2 / +20.8 ps, FF +232.4 / +8.1 ps | `make flat-timing` |
| clock skew across the hierarchy | <= 120 ps | 112.3 ps SS, 74.2 ps FF | 111.1 ps SS, 64.3 ps FF | `make flat-timing` |
| partition utilization | 62% | 61.0% routed | 61.0% routed | `make check-targets` |
| channels between partitions | <= 12 um | 10.8 um | 10.8 um | `make check-targets` |
| SLVT share | <= 35% of cells | 0% at every level | 0% at every level | `make check-targets` |
| item 7 rules on the final DEFs | 0 violations | 0 at both levels (partition 6 of 6, top 9 of 9, both abstracts open) | 0 at both levels | `make check-rules` |
| router violations | 0 | 0 at both levels | 0 at both levels | `make check-flow-results` |
| DRC of the merged GDS | no class beyond a stock block's | pass at both levels | pass at both levels | sign-off `drc` |
| equivalence, routed netlists against RTL | proved | both levels EQUIVALENT | both levels EQUIVALENT | `make equivalence` |
| scan shift through every chain | all chains | 4 of 4 partition, 16 of 16 top | 4 of 4, 16 of 16 | `make check-scan` |
| control outputs known after reset, four-state | all | pass on synthesized and stitched netlists of both levels | the same | `make check-reset-x` |
| coverage, lines and branches | >= 90% | 100% and 100% at both levels (one exclusion) | 100% and 100% at both levels | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 18 of 20 | top 29 of 30 and 19 of 20, partition 28 of 30 and 18 of 20 | sign-off `mutants` |
| top Liberty against the routed top | 2% or 2 ps | 12,626 arcs at SS and at FF, 0 misses | 12,626 arcs, 0 misses | `make check-models` |
| cells, partition / top's own | estimates 30,000 / 37,000 | 9,109 / 62,061 routed | 9,109 / 65,579 routed | `make gds` |

## Releases

Releases 1.0 (`fb88899`, runs/one_build.rst), 1.1 (`125d9ab`,
runs/one_build_m3_grid.rst), 1.2 (`57c13f6`,
runs/one_build_release_1_2_rebuild.rst) and 1.3 (`f536fff`,
runs/one_build_release_1_3.rst) were each one build from a clean checkout
that signed off both levels and collected the hand-off views; each build's
`build/handoff/manifest.toml` names its commit, a clean worktree and the
verdict of each level. Release 1.2's first build (`be465cc`,
runs/one_build_release_1_2.rst) failed the top's static drop and is not a
release. The pin map, outline, bumps, reserved tracks, supply straps above
M6, modes and budgets are the same in all four; release 1.2 adds two M6
supply pairs in the south strip, and release 1.3 changes the top's RTL and
its last ECO round. The integration notes (doc/integration.rst) give what
every release shares, and their Section 10 the figures of release 1.3,
written by `make release-figures RELEASE=1.3 RELEASE_BUILD=...` from its
sign-off reports and check logs, with the figures that changed between
releases in Table 10.1. Verdicts of release 1.3 under `--release`:

| level | verdict | open |
|---|---|---|
| `deskew_lane` | SIGNOFF PASS (29 passed) | none |
| `caliban_dsk` | SIGNOFF PASS (31 passed) | none in sign-off; `route_overflow` in `signoff/pending` |

Open items of the release:

- global routing of the top ends with 247 tracks of overflow, and detailed
  routing starts from 207 tracks (release 1.2: 259 and 205), which it
  clears with no violation; the target of 0 is missed (row
  `route_overflow` in `signoff/pending`). The overflowed edges of release
  1.2 stood in the north strip at the edges of the middle and control
  stages' regions, beside the crossbar's first mux levels and setup
  repair's buffers, at low cell density; placements with routability
  targets of 0.85 to 0.95 gave 81 to 155 tracks, and the five earlier
  attempts 91 to 1,058 (runs/release_1_2_closure.rst,
  runs/repair_census.rst); the map of release 1.3 was not read again;
- the engine's paths from the status transport and its own decision
  registers end within a few picoseconds of the period in every layout of
  this RTL, where the clock reaches their launching registers 60 to 80 ps
  after their capturing ones; each layout of the new RTL showed a
  different worst path (runs/release_1_3_engine_faults.rst), so a change
  of the RTL or of the placement can miss setup again;
- the estimates before routing read setup worse than sign-off, and repair
  on them adds cells that the routed wires do not need;
- the partition's sign-off hold slack is +4.5 ps, met at every corner in both
  modes; the top's is +8.1 ps;
- the partition's flow keeps the router's own extraction, which gives via
  stacks less resistance than sign-off; it has no ECO stage and signs off
  with +144.6 ps of setup slack, but its flow figures are not sign-off's
  (tools/README.rst);
- the skew across the hierarchy is 112.3 ps at SS against 120 ps;
- five surviving mutants (partition 15, 16, 96, 97; top 7), above the bars,
  whose reasons are in tb/README.rst (simulation, not proof);
- an admission that can no longer join at N ends with admit timeout, but
  the remaining members that the switch for N has reached take their next
  IDs at their marker N, so a commit that changes their IDs leaves them
  changed (specification Section 5.3, step 6);
- the repair of clock nets off their layers (runs/clock_layer_rerouting.rst)
  cleared every net on this build, but it rests on the router finding room
  and is not proved for every placement;
- power and IR drop count each SRAM at its Liberty power on the workload
  plus the 3.5 mW of the specification's limits, and the SRAM's timing
  comes from one Liberty view for every corner, so those figures are
  estimates.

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
N failed`. On a clean clone of commit `66e6bfb`, whose code is that of
the release 1.3 build's commit `f536fff`, and an empty home folder it ended
with 23 passed, 0 listed misses and 0 failed in 38 minutes, and the same
on a clean clone of `c9c4228`, with the records of release 1.3, in 39
minutes; later commits change only documents and run records.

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

The RTL was frozen at commit `18122d6`. It changed twice since. At commit
`53b3872`, an admitted member that leads the group by more than its store
wrapped its count of unread words and was never dropped
(runs/admission_past_store.rst, design review CR-1). Commits `49a1bb8` to
`96f5b42` mend five faults of the pointer engine and the commit result
(design review CR-2 to CR-6) and shorten the engine's longest paths: the
count, missed and naming flags are formed ahead of the late status flags,
the command MFN loads without the drop test, and the bank check is
registered, which adds one cycle to every commit
(runs/release_1_3_engine_faults.rst). The outlines that
62% partition utilization gives after the first routed run (design review
DR-9), with the top sized from them, are locked as goals:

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
