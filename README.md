# Caliban-DSK

Caliban-DSK is the resize deskew store between the eight FlexO FEC decoders
and the OTUCn framer of a 1.6 Tb/s OTN line chip. It aligns the 200G members
of a group, releases them together on a common multiframe and delivers the
ODUC16 signal as sixteen 100G slices in logical order on a 2,048-bit bus.
Members are admitted and retired at a multiframe boundary without loss. The
block is built on ASAP7 for 1.41 GHz at the slow corner, as eight hardened
partitions (`deskew_lane`, four `fakeram_256x128` SRAMs each) and a top
(`caliban_dsk`).

![caliban_dsk placed](runs/pictures/caliban_dsk_place.png)

The picture shows the placed top: eight partitions in one row, the centre
with the pointer engine and crossbar, the north strip with the transport
registers, and the configuration decoder at the west end.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size on their floorplans; clock trees, routing, GDS and the full
sign-off run are the next work. The figures below come from commit
`0172380` (RTL and testbench) with the layout scripts of the same tree.

| target | limit | measured | run |
|---|---|---|---|
| sustained throughput per member | >= 15 words in 16 cycles | 15.000 | `signoff --only bench`, `+test=workload` |
| latency, member pins to slice outputs | <= 16 cycles | 12 | same run |
| testbench runs | all pass | 11 of 11 | `signoff --only bench`, both levels |
| mutants | 26 of 30, 14 of 20 | pass (8 survivors listed in `tb/README.rst`) | `signoff --only mutants` |
| partition placed setup WNS, SS | >= -35 ps | +124.0 ps, TNS 0 | `make place`, `runs/lane_placement.rst` |
| top placed setup WNS, SS | >= -35 ps | +13.9 ps, TNS 0 | `make place`, `runs/top_placement.rst` |
| partition utilization | 62% | 60.3% placed (58% effective at floorplan) | `make place` |
| top outline, long over short side | >= 8 | 1,223.9 x 152.3 um, 8.04 | `make place` |
| channels between partitions | <= 12 um | 10.8 um | floorplan |
| north strip wires at the widest cut | <= 70% of M4 and M6 tracks | 115% west, 107% east | `make place` (open) |
| SLVT share | <= 35% of cells | 0% | `make place` |
| cells, partition | estimate 30,000 | 5,695 synthesized | `runs/synthesis.rst` |
| cells, top's own logic | estimate 37,000 | 29,371 synthesized | `runs/synthesis.rst` |
| setup and hold uncertainty | 25 ps, 8 ps | in the SDC of both levels | `signoff --early` |
| flat setup and hold, both levels linked | >= 0 | +55.3 ps, +14.5 ps (no wire parasitics, ideal clock) | `make flat-timing` |
| clock skew across the hierarchy | <= 120 ps | not measured (no clock tree yet) | open |
| static IR drop | 1% partition, 2% top | not measured | open |
| item 7 rules on final DEFs | 0 violations | not measured (no final DEF) | open |

## Closed and open

Closed: specification and interface (`doc/`), review table
(`doc/design_review.rst`), full RTL at full size, reference model and
self-checking testbench, constraints by mode for both levels, synthesis,
floorplans, power grids with reserved tracks, scan swap and stitching, and
placement of both levels within 5% of the period.

Open, each with its reason in `signoff/pending` or below:

- The protocol models (`make model`) pass (message model 1,959,544 states
  in 41 s, pipeline model 4,341,833 states in 106 s, four threads); their
  findings not yet folded into the specification are in
  `model/murphi/README.rst` and `signoff/pending`.
- Flat timing across the two levels (`make flat-timing`) links both placed
  netlists and reads +55.3 ps of setup and +14.5 ps of hold slack at the slow
  corner, without wire parasitics or clock trees; with extracted parasitics
  it waits for routing.
- The north strip carries more wires than 70% of its M4 and M6 tracks at the
  cuts beside the centre (DR-8); global route still shows no overflow.
- Clock trees, routing, GDS, hand-off views, IR drop and the item 7 rule
  report come with the first full pass.
- Coverage is not yet measured.

## Use

The test command is

    make ci

which runs `scripts/ci_steps.sh`: the sign-off command's lock, design,
bench and mutant checks on both levels, the layout flow of both levels
through placement, the floorplan and supply checks with their bad inputs,
and `signoff run --early` on both placed levels. It ends with a line
`ci: N passed, N failed`. `make place` builds the layout alone, and
`make model` runs the protocol models.

The project needs the installed `signoff` command (the sign-off), OpenROAD
for pictures, Verilator, Yosys and rumur, and the team's synthesis, layout,
simulation and equivalence tools. Which tool runs each step, and their
versions, is in `tools/README.rst`. `build/` may be a link to a folder
outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `lane/` (partition), `top/` |
| `tb/`, `model/` | testbench, reference model, protocol models (`model/murphi`) |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`lib/`) and per-level scripts |
| `tools/` | tool commands, synthesis script, hooks and tool notes |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, flow notes, review table |
| `runs/` | run table, run records, pictures |
| `scripts/`, `tests/cases/` | own checks and their bad inputs |
