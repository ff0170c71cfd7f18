..
   ==========================================================================
   global_route_overflow.rst   Top global-route overflow: causes and fixes
   ==========================================================================

=================================================
Top global-route overflow: causes and fixes
=================================================

1. Before
=========

The release build (commit ``5c9702e``, and the one build of ``fb88899``,
which has the same layout) routes the top globally with 1,850 tracks of
overflow at the first global route (M2 520, M4 752, M6 553), and with 1,517
tracks on 1,410 gcell edges when detailed routing starts, after the repair
on global-route parasitics. Every overflowing edge is horizontal and still
has free tracks at the layer adjustment of 0.25. The map below is drawn by
scripts/congestion_map.py from the congestion report of the global route
that detailed routing starts from.

.. image:: pictures/top_overflow_release.png

Counted by gcell column, the worst were x 767.79 um (125 tracks), the
crossbar between x 627 and 655 um (100, 84, 63 and 53 in its four worst
columns) and x 491.91, 539.79 and 540.93 um (58, 57 and 58).

2. Causes
=========

Three causes were found by reading the congestion report, the cells under
its worst gcells and the nets that cross them.

*The strap columns.* Each pair of the top's M5 straps (every 5.4 um) took a
V2, V3 and V4 stack at every rail, whose M4 landing pads covered about a
third of the M4 tracks of the column. ``runs/clock_layers_and_overflow.rst``
had found 1,434 of 1,873 tracks in the two gcells under each strap pair.

*Stages piled against placement regions.* The first word stage of each
partition (256 flops) has a placement region over its partition, 16 um
deep, and the middle stage of each partition a region two thirds of the way
to the centre. The middle regions of partitions 0 to 2 and 5 to 7 lie over
partitions 3 and 4, and the placer keeps other cells out of them. Partition
4's first stage (164 of its 256 flops, with 132 repeaters and 67 hold
buffers of its region) then stood in the 8 um between x 768 and 776 um, at
84% cell density, against the east edge of partition 5's middle region; the
flops' M2 pins and obstructions left 13 to 16 of the 26 horizontal tracks of
a gcell there, under the whole bus and the buses passing over it. Partition
3's stage did the same in the gaps between the middle regions at x 474 to
492 and 522 to 540 um. In the centre the crossbar stood at 65% density.

*Hold buffers.* Hold buffers are not a cause of their own: the release
build's final netlist has 24,469 of them (Table 4), but 8,061 are inserted
by the repair on global-route parasitics, after the first global route,
whose overflow was already 1,850 tracks. Of the hold buffers that the tree
stage inserts, 2,831 of about 3,500 pad shift paths (QN to SI) between a
gated and a free flop of one stage; those in the columns at x 768 um add to
the pile there.

3. Candidate fixes
==================

Three changes to the top's flow address the causes. Together they form the
candidate of this record. Its sign-off first failed (section 5); with the
move of late clock gates of section 6 it is the top's flow.

*M3 straps.* The rails join the M6 straps through M3 straps (VSS and VDD six
tracks apart, a pair every 5.4 um in the strips and channels and every 2.7
um in the centre), with V3 to V5 stacks only under the M6 straps, and 0.12
um M5 straps over the M3 straps. The V3 and V4 cuts and the M4 pads are then
one stack per M6 strap, every 2.56 um of each net, instead of one per rail.
At 5.4 um in the centre the north rows of the centre dropped 2.04% and
2.01% on VDD in two layouts (sign-off ``ir`` alone), over the top's 2%; at
2.7 um the drop is 1.44% on VDD and 1.29% on VSS.

*Word registers over the pins.* Before global placement, each bit of the
first word stage is placed in one of eight rows right over the partition pin
that drives it, at the nearest free site, legalized and then fixed; a soft
blockage keeps other cells out of those rows. The wire from the pin to the
flop is then a few microns long and vertical, and the stage no longer piles
up at a region edge.

*Density.* The top's cells fill about 4% of its core. Placement runs at a
density of 0.45 instead of 0.60, which spreads the crossbar and the stages.

4. Attempts
===========

Each attempt was rerun from the stage that it changes and judged at global
route; the overflow is given at the first global route and when detailed
routing starts (after the repair on global-route parasitics), with the
setup slack of the flow at that point. The attempts on placement regions
were made on the M3 straps at 5.4 um everywhere.

.. table:: Table 1. Attempts at the top's overflow

   ========================================================  =========  ============  ==================  =======
   change                                                    first GR   at DR start   setup at GR (ps)    taken
   ========================================================  =========  ============  ==================  =======
   none (release build)                                      1,850      1,517         -28.8               --
   M3 straps, M5 straps over them                            252        234           -34.1               yes
   + middle regions above the 16 um band, all partitions     1,869      1,270         -75.5               no
   + the same for middle regions over another partition      1,228      1,123         -16.1               no
   + and a 24 um band                                        1,350      1,293         -40.2               no
   + scan order grouped by placement region                  303        276           -52.0               no
   + density 0.45                                            217        215           -70.9               no
   + scan flops padded by 2 sites                            260        246           -69.1               no
   + word registers over the pins                            358        589           -60.6               no
   + word registers over the pins, density 0.45              254        183           -3.1                yes
   ++ density 0.35                                           187        172           -40.7               no
   ++ middle regions above the band                          1,200      739           -10.9               no
   ++ 24 um band                                             128        125           -102.9              no
   ++ scan order grouped by clock gate                       121        504           -263.1              no
   ++ middle regions of partitions 3, 4 to the core's foot   216        195           -47.9               no
   ++ no band region for partitions 3 and 4                  1,218      1,114         -60.7               no
   ++ middle regions at 0.6 of the way to the centre         166        148           -75.9               no
   ++ M3 pairs every 2.7 um in the centre (the candidate)    209        190           -27.6               yes
   +++ middle regions 40 um wide                             167        155           -39.5               no
   +++ outer middle regions at 0.6 of the way                120        110           -45.2               no
   ========================================================  =========  ============  ==================  =======

The setup figures at global route swing by tens of picoseconds between
placements and are no measure of a change on their own. The last line was
routed to the end: its final setup slack in the flow was -2.0 ps with
79,508 cells, against +5.0 ps and 73,448 cells for the candidate, so it
was not taken. With middle regions wider by 15 um on the side of their
source, legal placement failed (DPL-0036). With the scan order grouped by
clock gate, the clock tree builder gave one branch 14 levels (713 ps of
insertion against 400) and the top missed setup by 244 ps at the tree
stage; the cause was not found and the change was not taken.

5. The candidate layout
=======================

The candidate routes the top globally with 209 tracks
of overflow at the first global route (M2 91, M4 71, M6 37, M3 4, M5 4, M7
2) and 190 tracks on 189 gcell edges when detailed routing starts, a cut of
89% and 87% from the release build. Detailed routing ends with 0
violations, and the flow's final setup and hold slacks are +5.0 ps and
+20.0 ps, against +2.4 ps and +19.4 ps.

.. image:: pictures/top_overflow_m3_aligned.png

.. table:: Table 2. Top global route before and after

   ===============================================  ==============  ==============
   quantity                                         release build   candidate
   ===============================================  ==============  ==============
   overflow, first global route                     1,850           209
   overflow, detailed routing starts                1,517           190
   tightest area at the first global route          110%            109%
   cut west of the centre (nets against M4, M6)     55%             54%
   flow's final setup slack                         +2.4 ps         +5.0 ps
   flow's final hold slack                          +19.4 ps        +20.0 ps
   router violations                                0               0
   cells of the top, final                          74,959          73,448
   static drop, VDD and VSS (sign-off ``ir``)       1.43%, 1.92%    1.44%, 1.29%
   ===============================================  ==============  ==============

What is left lies where the middle stages pile against the side of their
region that faces their source (x 472 to 588 um, about 110 tracks over
partition 3 and west of the centre), at x 768 um (35 tracks: hold buffers
of partition 4's command stage, on shift paths between its gated and free
flops) and in the crossbar (about 35).

The candidate was built from a clean checkout at 8 threads (the partition is
unchanged by it), and the top's whole sign-off was run on it without the
release bars, together with the own checks. Two targets fail:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.000627 ns (at least 0), g_lane[7].u_word_pipe.g_stage[1].control_q$_DFF_P_/QN
                to u_crossbar.g_position[1].u_gate.u_icg/ENA; 2 of 20284 endpoints miss, by 0.000896 ns in all
   flat skew SS: clk latency 577.5 to 705.5 ps over 29169 register clock pins, spread 128.1 ps against 120 ps
   MISS flat timing SS: skew

The earliest clock pins are SRAM clocks inside partitions 2 and 5 (577.5
ps), the latest the eight registers behind the clock gate of partition 1's
first command stage (705.5 ps), whose gate hangs three leaf buffers deep
(clkbuf_leaf_13, 20 and 39); the next latest are partition 3's word
registers at 689.8 ps. The flow's own setup figure at the end (+5.0 ps) does
not time the clock gate's enable as sign-off does. The top's run ended
with

.. code-block:: text

   SIGNOFF FAIL caliban_dsk (not signed off): 28 passed; failed: slack, levels; not applicable: frozen, antenna, faults, record

where ``levels`` failed because the partition, which the candidate leaves
unchanged, had no sign-off run of its own in that build. DRC, routing, IR
(VDD 1.44%, VSS 1.29%), power, LVS, clocks, gate-level simulation, mutants
and the rest passed. The flat timing at FF passed (setup +206.1 ps, hold
+10.1 ps, spread 69.4 ps), and the item 7 rules, utilization, channels and
SLVT shares passed on the candidate's final DEFs; the checks after flat
timing (scan, reset, equivalence, models) were not run on it.

Three attempts at the clock spread did not close it:

- Tree stage: every gate whose registers are clocked later than the latest
  register without a gate (0 ps instead of 10) gets a buffer of its own
  from two levels up, not only the gates behind the buffers that split leaf
  loads. Eleven gates moved, not partition 1's command gate; the flow ended
  at -6.8 ps of setup.
- ECO stage: the same on the extracted routes, at 10 ps. Two gates moved
  (partition 1's command gate at 705.2 ps and partition 3's word gate at
  689.3 ps, against 678.6 ps for the latest register without a gate); the
  flow ended at -10.8 ps of setup and -15.2 ps of hold with 79,853 cells.
- ECO stage, with the moved gates routed and extracted before the three
  repair rounds, and a setup margin of 10 ps instead of 5 for the clock
  gate's enable: one gate moved; the first round then read -19.4 ps of setup
  and -21.3 ps of hold, and the flow ended at -11.9 ps of setup and -10.6
  ps of hold with 79,905 cells.

These three left the candidate out of the flow at first, with the release
layout and its 1,517 tracks of overflow where detailed routing starts.

6. The late clock gate
======================

Traced on the candidate's extracted routes, the clock of partition 1's
first command stage reached its gate through the three leaf buffers at 524
ps, as the rest of the tree does, and then lost the time behind the gate.
The gate (an RVT ICGx1, as the clock-gate wrapper names it) stood at x
506.5 um, where its enable logic had drawn it, while the tree builder had
put the one buffer behind it at x 490.3 um, in the middle of its eight
registers. The gate's weak output drove those 16 um of clock wire:

.. code-block:: text

   at the tree stage (placement estimate)   GCLK 3.4 fF, edge 54.9 ps, gate 37.8 ps, buffer 35.7 ps
   final, extracted                          GCLK 6.0 fF, edge 93.7 ps, gate 53.5 ps, buffer 43.7 ps

The placement estimate of the tree stage showed 24 ps less than the routed
wire, so the tree stage's own rule for late gated branches (section 7 of
the flow notes) did not see this gate; at that stage its registers stood
at 676.7 ps, within the rest. Of the 92 gates of the top, 50 stood more than
5 um from the buffer behind them at the tree stage, up to 26 um.

Two placements of the buffer did not hold. Moving every such buffer beside
its gate at the tree stage made the gated registers early instead (the
crossbar's by about 20 ps), and the flow ended at -6.5 ps of setup with a
spread of 120.8 ps. Moving only the buffers of the late gates in the ECO
stage did nothing, since the rows around the gate were full and legal
placement took the buffer back 15.3 um to where it stood (spread 135.0 ps).

The ECO stage now moves the gate instead. Before its first round it times
the extracted routes, and each gate whose registers come more than 10 ps
after the latest top register without a gate, and whose one load is a tree
buffer more than 5 um away, is moved beside that buffer. The gate's clock
input also comes from nearby (the last leaf buffer stood at x 489.9 um), and
the three rounds repair the enable and hold paths that the move changed.
Two gates moved on the candidate: partition 1's command gate (705.2 ps, 17.2
um) and partition 3's word gate (689.3 ps, 11.2 um), against 678.6 ps for
the latest register without a gate.

.. table:: Table 3. The candidate before and after the move of late gates

   ===============================================  ==============  ==============
   quantity                                         candidate       with the move
   ===============================================  ==============  ==============
   flow's final setup and hold slack                +5.0, +20.0 ps  +5.5, +20.0 ps
   cells of the top, final                          73,448          73,308
   sign-off setup slack at SS (``slack`` alone)     -0.6 ps         +2.0 ps
   sign-off hold slack at FF (``slack`` alone)      --              +17.0 ps
   flat setup and hold at SS                        +5.1, +27.8 ps  +6.0, +27.8 ps
   latest clock pin at SS                           705.5 ps        689.7 ps
   clock spread across the hierarchy at SS          128.1 ps        112.3 ps
   ===============================================  ==============  ==============

The sign-off figures in the table come from ``signoff run --only timing``
on each scratch build, the flat ones from ``make flat-timing``. The sign-off
setup miss of the candidate was on the enable of a crossbar gate; the
flow's own extraction read that path 5.6 ps better than the sign-off's, and
with the sign-off's parasitics read into the flow's timer the flow also
read -0.7 ps there. The difference comes from the extraction of the via
stacks, not from their resistance values, which were tried in the flow's
extraction and left the parasitics unchanged. A wider setup margin in the
ECO rounds (10 ps instead of 5) ended at the same slack (+5.7 ps in the
flow, +1.7 ps at sign-off), so the margin stays at 5 ps.

With the move, the candidate's grid, placement and ECO are the flow of the
top, and the signed-off layout of release 1.1 (runs/one_build_m3_grid.rst) is
this one. Its whole sign-off passed under the release bars at both levels
(top setup +2.0 ps at SS, hold +17.0 ps at FF, static drop 1.43% on VDD and
1.72% on VSS), with every own check. The move comes after routing, so the
global route of release 1.1 is that of the candidate, and the second map of
section 5 holds for it. Detailed routing still starts from 190 tracks of
overflow, so the item stays open in signoff/pending with that figure; the
remaining piles are those given in section 5.

7. Cells by kind
================

The final DEFs counted by scripts/cell_census.py:

.. table:: Table 4. Top cells by kind, final DEF

   =============================  ==============  ==============  ==============
   kind                           release build   candidate       with the move
   =============================  ==============  ==============  ==============
   synthesized cells, in place    28,186          28,021          28,021
   hold buffers                   24,469          20,681          20,541
   setup repeaters                14,630          17,235          17,235
   resized logic copies           998             1,168           1,168
   slew and length repeaters      1,803           1,652           1,652
   port buffers                   3,907           3,751           3,751
   scan repeaters and gates       149             163             163
   clock tree                     825             785             785
   taps                           7,746           7,746           7,746
   row end caps                   6,736           6,736           6,736
   =============================  ==============  ==============  ==============

In the release build the overflow came from the grid's strap columns (about three quarters of
it) and from the piles of flops, repeaters and hold buffers at region edges
and in the crossbar; neither the hold buffers as a whole, the slice pin row
nor the reserved M7 tracks were a cause of their own.
