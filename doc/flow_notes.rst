..
   ==========================================================================
   flow_notes.rst      Floorplan, budgets and layout rules of the flow
   ==========================================================================

======================
Caliban-DSK flow notes
======================

The partition ``deskew_lane`` is laid out first, on its own synthesized
netlist, and the top ``caliban_dsk`` is then laid out around eight copies of
its abstract and timing model. Both levels are timed at the slow corner (SS,
0.63 V, 100 C) with scan flops, clock gates, 5% on-chip variation on cells and
nets and 25 ps of setup uncertainty. Times are in ps and loads in fF, as the
kit's Liberty gives them.

1. Partition floorplan
======================

1.1 Outline
-----------

The partition's height is set by the macro row: 84 um of SRAM, 332 rows of
0.27 um (89.64 um) of core and a die of 91.008 um, a whole number of M6
tracks. Its width follows from the area. The core holds the synthesized
cells with every flop counted at its scan twin, their growth through the
clock tree, repair and hold buffers, and the four macros, at 62%
utilization:

    core width = (1.32 x scan cell area + macro area) / (0.62 - 0.005) / 89.64 um

The first outline took a growth of 1.20. The first routed run grew the cells
from 1,183.3 um2 to 1,552.1 um2 (1.31), most of it hold buffers on the scan
paths, the member inputs and the SRAM inputs, and read 63.0% utilization, so
the outline was corrected once to a growth of 1.32 (design review DR-9).
Taps count towards the utilization and took 0.43% of the first core, so
0.5% of the core is set aside for them. The width is rounded up to 0.432 um,
a common multiple of the site width and the M5 pitch. Table 1 gives the
figures of synthesis and of the corrected outline.

.. table:: Table 1. Partition outline

   ==========================  ===================
   quantity                    value
   ==========================  ===================
   cells, synthesized          5,695
   cell area with scan flops   1,183.3 um2
   macro area, 4 x 16.72 x 84  5,617.9 um2
   core                        130.464 x 89.640 um
   die                         132.624 x 91.008 um
   ==========================  ===================

The partition came out at a fifth of the planned cell count, so its outline
is 133 um wide instead of the planned 180 um. The macros fill 49% of the
core, which leaves the datapaths 29.4 um wide.

1.2 Macros and pins
-------------------

The macros stand in one row, ten rows above the core's lower edge, in the
order A0, low datapath, A1, B0, high datapath, B1. The kit's macro has all
its pins on its west edge, so A0 and B0 are mirrored (MY) to face their
datapaths, and A1 and B1 stay in R0. A1 and B0 stand back to back, 2.16 um
apart, which is the row halo on both sides. Each macro is found by its master
name and told apart by the bank in its instance name.

Pins are on M5, spread over the width that they serve. Table 2 gives their
places.

.. table:: Table 2. Partition pins

   ========================================  =====  ===================================
   pins                                      edge   place
   ========================================  =====  ===================================
   ``in_data[127:0]``, flags                 south  under the low datapath
   ``in_data[255:128]``                      south  under the high datapath
   ``out_data[127:0]``, flags                north  over the low datapath
   ``out_data[255:128]``                     north  over the high datapath
   ``sts_*``, ``clk``, ``rst_n``, ``ctl_*``  north  12 um at the middle, over A1 and B0
   ``set_*``, scan                           north  east of the middle group, over B0
   ========================================  =====  ===================================

2. Partition port budgets
=========================

The partition is timed against its own clock pin with ideal clocks, so each
budget is the part of the period that the top uses outside the partition's
pins. Every partition input is captured by a flop next to its pin, and every
output is driven by a flop, so the inside of each path is a port buffer, a
short wire and a setup or clock-to-output time.

Member inputs come from the top's south pins through the 5.2 um south strip,
where each passes one port buffer. Commands, settings, the synchronous reset
and scan come from transport flops in the top's north strip next to the
partition's north edge, and words and status go to such flops. The top's
share of the 120 ps skew across the hierarchy is taken as 60 ps on every
north path. Table 3 gives the derivation.

.. table:: Table 3. Partition port budgets

   ======================  ==============================================================  ===  ======
   ports                   outside the partition                                           sum  budget
   ======================  ==============================================================  ===  ======
   ``in_*``                top input budget 285, port buffer and strip wire 25, margin 20  330  330
   ``ctl_*``, ``set_*``,   transport flop clock-to-output 70, wire and buffer 45,          175  200
   ``rst_n``, ``scan_in``  skew 60
   ``out_*``, ``sts_*``,   wire and buffer 45, transport flop setup 30, skew 60            135  200
   ``scan_out``
   ======================  ==============================================================  ===  ======

All minimum delays are 0. In shift mode every port has 4 ns, 40% of the
10 ns period, each way.

3. Top floorplan
================

3.1 Outline
-----------

The partitions stand in one row on the south strip, four on each side of the
centre, in member order from west to east and all in orientation N. Each is
found by the ``member_valid`` port that its ``in_valid`` pin reads. x
positions are on a 0.432 um grid and y positions on a 0.192 um grid, so the
partitions' M4, M5 and M6 tracks coincide with the top's.

.. table:: Table 4. Top outline

   =========================  =======================
   quantity                   value
   =========================  =======================
   south strip                5.184 um (port buffers)
   partition row              91.008 um
   north strip                67.200 um
   height                     163.392 um
   channels                   10.8 um
   west and east margins      4.32 um
   centre                     172.8 um
   width                      1,307.232 um
   long side over short side  8.0006
   =========================  =======================

The north strip carries, at its widest cut next to the centre, four 259-bit
words, four sets of ``sts_`` and ``ctl_`` signals, the settings bus, status
and the clock trunk, about 1,200 wires. M4 and M6 give 36.5 tracks per um of
height, 25.5 at 70%, so the plan gave the wires 47 um of a 56 um strip.
The routed run of the 56 um strip carried 1,715 nets at that cut, so the
strip was sized from that count to 67.2 um at 70% of its tracks. The centre was planned
at 110 um from its 4,100 vertical wires on M3, M5 and M7 at 70% of their
tracks (M7 less its reserved quarter). It takes any width that the long
side still lacks for eight times the short side, which with the taller
strip is 172.8 um.

3.2 Pins
--------

Each member's pins lie on the south edge straight under the partition pins
that they feed, so the south strip holds only vertical wires and port
buffers. The slice outputs and their flags and enables lie in slice order on
the north edge, centred on the die, on every M5 track (99 um), inside the
centre's width. On every second track the row was 198 um long, ran 45 um
past the centre on each side, and a quarter of the output nets then crossed
the north strip's cuts beside the centre.
``clk`` and ``rst_n`` are at the middle of the south edge, and the
configuration ring, the scan ports, ``scan_en`` and ``test_mode`` are on the
west edge on M4.

3.3 Transport stages
--------------------

Each of the four transport pipelines of a partition (words, status,
commands, settings) has two stages. The stage that meets the partition, the
first for words and status and the last for commands and settings, is held
in a region 16 um deep in the north strip right over the partition, which is
what the partition's north budgets assume. The other stage is held in a
region 30 um wide two thirds of the way from the partition's middle to the
die's centre, so that no hop of the run is much longer than a third of it.
The middle stages of status, commands and settings stand in a band 10 um
wide on the centre's side of that region. The engine's release decision
reads the status stage through about 575 ps of logic, and from the word
stage's region member 7's last hop missed setup by 2.3 ps at sign-off.
The crossbar, the pointer engine and the configuration decoder are placed by
timing alone.

4. Manufacturability rules in the layout
========================================

The rules hold from the first placement on. Table 5 lists how each is laid
out.

.. table:: Table 5. Rules and their implementation

   =============================  ===========================================================
   rule                           implementation
   =============================  ===========================================================
   reserved M6 tracks, partition  a wire-wide M6 obstruction on every fifth track (tracks
                                  5n of the die's grid), across the full width
   reserved M6 tracks, top        the same tracks (top tracks 5n+1) from the west edge to the
                                  east edge across the partition row
   reserved M7 tracks, top        a wire-wide M7 obstruction on every fourth track (4n)
                                  over the whole die
   padding                        one site on each side of every library cell with six or
                                  more signal pins, the list taken from the loaded libraries
   signal layers                  M2 to M6 in the partition, M2 to M7 at the top
   clock trunks                   M5 and M6 in the partition, M6 and M7 at the top
   =============================  ===========================================================

A strap wider than one track needs 0.072 um of spacing on M6 and M7 and no
longer fits between two reserved tracks, and the grid generator makes no
legal via onto a strap of minimum width. The one-track straps and the mesh
above them are therefore drawn by the flow's own procedure, with the kit's
single vias at every crossing.

5. Power grids
==============

The partition's grid has M1 and M2 rails, M5 straps of 0.12 um in pairs every
5.4 um, and M6 straps one track wide, VSS on track 5n+1 and VDD on track 5n+4,
a pair every 85 tracks (5.44 um). The SRAMs' M4 supply pins join the M5
straps that cross them. The partition's supply pins are pieces of its M6
straps, 0.4 um long, every 2.56 um along each strap, with VDD 1.408 um east
of VSS. They mark the points where the top lands its M7 straps, so that the
partition's own drop counts the M6 between them. With whole straps as pins,
the top's analysis applied each partition's 38 mW at the middle of every
strap, 2.3 um of one-track M6 from the nearest cut, and read 14.9% there.

The top's grid has M1 and M2 rails and M3 straps for its own cells, cut
back 0.5 um from the partitions: VSS and VDD six tracks apart, a pair every
5.4 um in the strips and channels and every 2.7 um in the centre, with a via
onto every rail. M6 pairs with the partitions' phases stand in the strips,
channels and centre, a pair every 40 tracks, and each M3 strap reaches them
through a stack of V3, V4 and V5 under each M6 strap; 0.12 um M5 straps lie
over the M3 straps and join the same stacks. With M5 straps and a V2 to V4
stack at every rail, as before, the stacks' M4 pads took a third of the M4
tracks of each strap column, and the top's horizontal buses overflowed
there in global routing (runs/global_route_overflow.rst). One-track M7 straps, VSS
on 4n+1 and VDD on 4n+3, take vias onto the top's M6 straps, a pair every 80
tracks (5.12 um) outside the partitions. Over each partition a pair stands
every 40 tracks, VSS on the 4n+1 track nearest the partition's first VSS
pin and VDD 22 tracks east, so that every strap lands on a row of the
partition's pins, at most 0.128 um from their centres. M8 straps of 1.44 um
(a pair every 5.04 um, which keeps the 1 um that wide M8 needs between
straps) and M9 straps of 1.6 um (a pair every 10.08 um) form the mesh, and
the M9 straps are the block's supply pins. Where an M7 strap ends under an
M8 strap of its net, as in the south strip, which is too low for an M8
strap of each net to cross its straps whole, it takes the cuts that fit in
both. With M8 pairs every 10.08 um and
M9 pairs every 20.16 um, the top's own cells dropped 5.3% on VSS in the
south strip and 2.8% on VDD in the north rows of the centre, most of it on
the one-track M7 straps up to M8 and along M9 to the bumps. The south
strip, whose 3.9 um of rows hold the member inputs' port and hold buffers,
takes an M6 pair every 20 tracks (1.28 um), three pairs, where 40 tracks
left it one: with one pair its VSS dropped 2.07% in release 1.2's first
build, through the one V3 to V5 stack at each M3 strap and the M7 straps'
climb to the M8 VSS strap over the strip's north edge
(runs/release_1_2_closure.rst).

6. Scan
=======

After the floorplan every DFFHQNx1 to x3 is replaced by the SDFH cell of the
same drive and flavour under the same name, with SE on ``scan_en``. The first
stages of the synchronizers stay plain flops: the ``sync_cell`` wrapper names
them ``stage1`` inside instances whose names end in ``sync``. Chains are
stitched by location after a first global placement, and placement then runs
again with the chain wires. The kit's scan flop has only an inverting output,
so every stage inverts.

The partition's four chains run along the long axis in columns 8 um wide,
snaking in y. At the top the scan ports are on the west edge, so every top
chain runs from east to west and ends at a flop near that edge. Table 6 gives
the top chains.

.. table:: Table 6. Top scan chains

   =======  ==============================================================
   chains   contents
   =======  ==============================================================
   0 to 7   the four chains of partition m in order, then top ``clk``
            flops west of that partition
   8 to 14  top ``clk`` flops only
   15       top ``cfg_clk`` flops, so that no chain crosses between clocks
   =======  ==============================================================

The top's ``clk`` flops are cut, column by column from the east, into runs
of at most 32 flops behind one clock gate (or behind none), and the runs are
dealt in turn to the chains that reach that far. Dealt one flop at a time,
a chain stepped between gated and free branches of the tree at almost every
hop, and hold repair put 6,572 buffers on those hops (runs/repair_census.rst). In functional mode the scan inputs are held
low and nothing outside reads the scan outputs, so these keep a token
50 ps there. In shift mode every port has 4 ns each way.

7. Clock trees
==============

Both levels build their trees with LVT buffers (BUFx4 to BUFx12) after
placement, with the slow and the fast corner loaded. The port budgets count
from the register nearest the mean clock arrival, which is picked when the
constraints are read, so each repair reads them after the parasitics that
it times with: the tree's estimated wires, the global routes, the first ECO
round's extraction. Read before any wires, the pick stood 17 ps from the
mean of the routed tree at FF, and the flow met hold at the member inputs
16 ps better than sign-off. Trunk wires are estimated on M5 in the
partition and on M6 at the top, the layers that they are routed on.

The top's tree builder counts a partition's insertion delay to its latest
register, so the partitions' registers came 17 ps (FF) and 30 ps (SS)
before the top's on average, and their SRAM clocks set the earliest clock
across the hierarchy. Each partition clock pin therefore gets a BUFx4 of
its own after the tree, which takes up that gap.

The SRAMs' clock pins are taken off the net before the partition's tree is
built. Each SRAM then gets a BUFx8 of its own beside its clock pin, driven
from the nearest tree buffer three levels below the root. The SRAM's clock
pin loads like forty flops, and on a leaf net it arrived 45 ps after the
registers that feed it, which its 50 ps hold time turned into a miss on
every input.

The router keeps to the clock layers only those clock nets that reach no
clock pin of a register, clock gate or block. A tree net that drives both
tree buffers and such pins is therefore split: its pins move behind a
buffer of their own, and the tree net above drives buffers alone. The new
buffer is driven from the net one level up, in place of the net's own
driver. The tree builder hangs clock gates high to allow for the tree
behind them, and a buffer added below them made the gated transport stages
at the top about 40 ps late, which stretched the skew across the hierarchy.
Where a gate's registers at the top are still clocked more than 10 ps after
the latest top register without a gate, the buffer in front of the gate is
driven from one more level up, and the move stays only where the tree,
estimated again, brings those registers nearer that register. One level
up can be far up the tree: unchecked, it took member 2's command stage to
502 ps against 669 ps (SS), and the clock spread across the hierarchy to
193.7 ps.

The tree builder places the buffer behind a clock gate at the centre of the
gate's registers, while the gate stays where its enable logic drew it, in
the flow up to 26 um away. The gate's weak output (an RVT ICGx1) then drives
that wire, and the placement estimate of the tree stage does not show the
cost. With the top's grid and placement of the overflow fix, one gate of
member 1's command stage drove 16 um to its buffer with a 94 ps edge, and
its eight registers came 27 ps after the latest top register without a
gate, so the skew across the hierarchy read 128.1 ps at SS. The ECO stage
therefore checks the gates on the extracted routes before its first round.
Where a gate's registers come more than 10 ps after that register and its
one load is a tree buffer more than 5 um away, the gate moves beside the
buffer, and the three rounds then repair the enable and the hold paths
that the move changed. Moving the buffer to the gate instead did not hold,
since the rows around the gate were full and legalizing took the buffer
back. Moving every such buffer at the tree stage made the crossbar's gated
registers early and cost 6.5 ps of setup.

The routing stages walk from the clock ports through buffers and clock
gates and list every net above the leaf level, and the router is held to
the clock layers for those nets (``tools/hooks``). Without that hold the
detailed router left 604 wire shapes of 48 top clock nets on M2 to M5 away
from any pin. The few that remain are short steps down to M5 and back.

8. Routing, ECO and GDS
=======================

Signals are routed on M2 to M6 in the partition and M2 to M7 at the top,
clock trunks on M5 and M6 and on M6 and M7. Timing is repaired once on
global-route parasitics, without design repair: on the top's routes that
step buffered every net over the partitions for sharper edges, which no
limit asks for, and doubled the cell count. The top is placed
routability-driven at a density of 0.45, which spreads the crossbar that
crowded the middle of the centre; at 0.60 it still stood at 65% density
there. Before global placement, each bit of the first word stage of every
partition is placed in one of eight rows over the partition pin that drives
it and fixed there: left to the placer, the stage of the partitions nearest
the centre piled up at 84% density against the middle regions of the outer
partitions, where global routing overflowed (runs/global_route_overflow.rst).

The partition's abstract is written without growing its shapes into one
another. Grown, they closed the gaps between the M5 pins at the edge, and
the top's wires into the pins broke spacing to the obstruction (74 router
violations). The drawn shapes on M5 that lie more than 0.3 um inside the
edge are then replaced by one obstruction, while the shapes in the edge
band and all of M6 stay as drawn, so that the pins stay open and the
reserved M6 tracks stay free. M1 to M4 are covered to the edge, since every
pin is on M5: with the edge band open there too, the top's router landed
M4 to M5 vias on the north pins beside the partition's own V4 cuts, which
the abstract does not show, and the GDS broke the V4 spacing rule at 121
places. With 383,678 drawn obstructions
the router-rule check of the top did not finish in 90 minutes, and the
top's router ran wires over the partitions on M4 and M5 between the
partition's own shapes. The short wire that runs on from each pin into the
partition is left out of the obstruction, since it is the pin's own net and
would stand in the end-of-line keep-out of the top wire that lands on the
pin.

The floorplans mark every reserved track with a wire-wide obstruction, so
that each level's own router keeps off it. The abstracts leave these
markers out, since the level above routes there. The top's abstract is
covered on M1 to M8 over the whole die, the partitions included, except
for bands of 0.048 um on each side of the centre of every reserved M6 track
of the partition row and every reserved M7 track, which run from edge to
edge, and a 0.3 um edge band on M4 and M5 where the pins are. Its M9
supply pins stay as drawn. The rule check reads both abstracts and counts
any shape on a reserved track.

The timing views are written one corner a session, from the functional
SDC less its ``set_driving_cell`` lines. A driving cell on the clock port
would count into every arc of the model, and ``set_drive 0`` does not
remove it once the SDC has set one.

The flow holds ``test_mode`` at 0, so its nets get no wire estimate and
carry no slew, and design repair passed by one of them that runs from the
centre to the west end of the south strip (1.061 ns of slew at sign-off
against 0.32 ns). The top's last wire estimate and design repair after
placement run with ``test_mode`` free.

The top's last setup misses show only on routed wires. An ECO stage
extracts the routed top, repairs setup and hold on those parasitics, and
routes the changed nets incrementally. The top's ECO rounds and final
timing take their parasitics from the open extractor, on a DEF of the
routed top with each via at the platform's resistance, as sign-off
extracts; the router's own extraction gives via stacks less resistance and
read the crossbar's ends up to 9.5 ps better than sign-off, where the
launch clocks climb through a via stack at each of 15 tree levels
(runs/release_1_2_closure.rst, tools/README.rst). It does so in three rounds, since
each round's hold buffers can lengthen a setup path once they are routed
(a slice output by 41 ps on one run, and by 0.8 ps past zero after the
second round on another). Clock nets that the router stepped off the clock
layers are routed again at the end of each round, so that the next round
repairs the paths of the nets torn up around them.

The hold margins are set from the measured gap between each stage's wires
and sign-off at the ends that meet hold narrowly, on release 1.1's routed
top: the placement estimate came within 4.3 ps of sign-off at 99% of them,
the global-route estimate within 6.0 ps and the extraction within 3.5 ps.
The margins are 5 ps after the tree and on global route, and 8 ps in the
ECO, where the flat timing across the hierarchy read the member inputs
about 6 ps below the flow. The router's extraction read setup up to 5.9 ps above
sign-off near the limit on that top, so the ECO's setup margin is 6 ps;
with the open extractor the final flow and sign-off setup slacks agreed
within 0.3 ps on the next top, and the margin stays for the slack that
the routing of each round's changes takes back. Hold repair
pads only the ends that miss its margin: it had also padded the ends that
met it most narrowly, one buffer per repair call on each of the 2,048
member inputs (``tools/hooks``). Table 7 gives the margins.

.. table:: Table 7. Repair margins of the top and the gaps they cover

   ================  ===========  ============  ===========================================
   repair            hold margin  setup margin  gap to sign-off, ends near the margin
   ================  ===========  ============  ===========================================
   after the tree    5 ps         0             hold 4.3 ps (99%)
   global route      5 ps         0             hold 6.0 ps (99%)
   ECO, 3 rounds     8 ps         6 ps          hold 3.5 ps, flat member inputs 6 ps; setup 5.9 ps (router's extraction, release 1.1), 0.3 ps (open extractor)
   ================  ===========  ============  ===========================================

Fill and decap cells of both flavours are placed after routing, and each level's GDS
is merged from the routed DEF and the kit's cell layouts, the partition's
layout included at the top. The SRAM has no layout in the kit.

9. Power sources
================

The partition is fed over its M6 supply pins, where the top's M7 straps
cross them. The top is fed at M9 from bumps of 16 um on a 50.4 um grid for
each rail, VSS offset from VDD by half a pitch in both directions, each bump
feeding every M9 strap of its rail under the pad at points 4 um apart.
``scripts/power_sources.py`` writes these points into
``signoff/caliban_dsk.power.toml`` from the top's final DEF (``make
power-sources``). Each SRAM counts with 3.5 mW, and each partition with its
own sign-off run's power.
