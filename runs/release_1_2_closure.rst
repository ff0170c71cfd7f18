..
   ==========================================================================
   release_1_2_closure.rst  South strip supply, via resistance in the
                            top's extraction, and the route overflow
   ==========================================================================

=====================================================================
Release 1.2 closure: south strip supply, vias in extraction, overflow
=====================================================================

The first build of release 1.2 (``be465cc``, runs/one_build_release_1_2.rst)
signed off the partition but failed the top's static drop on VSS. This
record gives the two causes found since, in the order met, their repairs,
and a reading of the route overflow that stays open.

1. Static drop on VSS in the south strip
========================================

1.1 Reading
-----------

The release build's VSS map (sign-off ``ir``, ``VSS.voltage.csv``) was
read by rows of 5 um: the south strip under the partitions (y 0.8 to
4.7 um) reached 14.5 mV (2.07%, limit 2%) and averaged 8.4 mV, against at
most 6.7 mV in the rows above it. Along the strip the drop rose and fell
with the member inputs' hold buffers under each partition, and fell to
2 mV or less under the centre, which has none. VDD reached 9.7 mV in the
strip.

The top's grid in the strip was read from the final database around the
worst point (x 95 to 116 um):

- one M6 pair, VSS at y 2.70 um and VDD at 2.90 um, since the pairs every
  40 tracks (2.56 um) that the north strip and the channels take leave only
  one inside the strip's 3.9 um of rows;
- an M3 strap pair every 5.4 um, joined to that M6 strap by one V3 to V5
  stack each;
- one-track M7 straps every 5.12 um, from the strip's bottom to the
  partitions' edge, which reach the M8 VSS strap (y 4.44 to 5.88 um) only
  at their ends; the M8 VDD strap (y 1.96 to 3.40 um) lies over the M6 pair,
  which is why VDD dropped less.

The sign-off's current file gave about 85 uA through each V3 to V5 stack
and 77 uA up each M7 VSS strap near the worst point: the strip's current
climbed through one single-cut stack per M3 strap and then 1.85 um of
one-track M7 to its M8 strap.

1.2 Repair
----------

The strip now takes an M6 pair every 20 tracks (1.28 um), three pairs
(VSS at y 1.42, 2.70 and 3.98 um), each with a V3 to V5 stack onto every
M3 strap of its net and a V6 cut from each M7 strap of its net
(flow/caliban_dsk/pdn.tcl, commit ``5bd8059``). Nothing above M6 changed.
The three pairs take six of the strip's 60 M6 tracks, which no reserved
track crosses. Before the flow ran, the same straps were added to a copy
of the release build's final database and the grid was solved again with
the same instance power: VSS 1.60% (its worst point moved to the centre's
north rows), the strip's worst 1.54%, VDD unchanged at 1.67%.

The build of ``25b3e47`` (the repair and the pending row removed) read
1.71% on VSS and 1.68% on VDD, and passed ``ir``, but failed setup
(section 2).

2. Via resistance in the top's extraction
=========================================

2.1 The miss
------------

The build of ``25b3e47``, one ``make signoff THREADS=8
SIGNOFF_OPTIONS=--release`` from a clean checkout, gave SIGNOFF PASS for
the partition and SIGNOFF FAIL for the top on ``slack`` alone (30 passed):

.. code-block:: text

   fail setup/func/SS: -0.00311 ns (at least 0), g_lane[0].u_word_pipe.g_stage[1].control_q$_DFF_P_/QN to u_crossbar.g_position[1].u_gate.u_icg/ENA

The flow's final timing of the same layout read +5.2 ps. Its ECO had
repaired to its 6 ps margin, which had been set from a measured gap of up
to 5.9 ps between the flow's extraction and sign-off's.

2.2 Reading
-----------

The flow's and sign-off's reports of that path agree on the data path
(406.4 and 405.9 ps from the launch clock pin to the gate's enable), but
the launch clock, which runs 15 tree levels to member 0's middle stage at
the far west, arrives 12.8 ps later at sign-off (687.6 against 674.8 ps),
and the capture clock 3.5 ps later. The gap is spread over the levels,
most of it on those that drive long M6 and M7 wires (up to 2.9 ps a
level).

OpenROAD's timer, with the libraries and constraints that sign-off reads,
gave the worst setup as -3.1 ps on sign-off's SPEF, as sign-off did, and
as +5.4 ps on the flow's SPEF of the same layout, so the difference lies
in the parasitics. Sign-off's parasitics script (in its log folder) runs
the open extractor with the kit's rules after setting each cut layer to
the platform's via resistance (17.2 ohm for V1 to V3, 11.8 for V4 and V5,
8.2 for V6 and V7, 6.3 for V8); the same extraction without those
resistances read the worst setup at +15.6 ps. The router's own extraction
lies between: it gives via stacks less resistance, and neither setting
the cut layers' resistance before it, nor its options for LEF resistance,
a resistor limit of 1,000 ohm or its older engine versions, brought that
gate enable below +3.8 ps (tools/README.rst). Compared endpoint by
endpoint at SS, the flow's extraction read the crossbar's data ends up to
9.5 ps and its gate enables 6.7 to 9.2 ps better than sign-off.

One ECO run with a setup margin of 10 ps on the router's extraction ended
at -1.0 ps in the flow: after the first round the repair only resized
cells on the crossbar paths and stopped for the price of area. It was not
taken.

2.3 Repair
----------

The top's ECO rounds and its final timing now read parasitics from the
open extractor, run on a DEF of the routed top with each cut layer at the
platform's via resistance (flow/lib/extract.tcl, ``extract_wires_open`` in
flow/lib/route.tcl, commit ``421c60d``). The same layout from the routing
stage on gave:

.. table:: Table 1. The top's ECO on the two extractions (same routed database)

   ==========================  =================  ====================
   stage summary (SS, ps)      router extraction  open extractor
   ==========================  =================  ====================
   before round 1, setup       -16.3              -20.8
   before round 3, setup       +1.8               +4.1
   final, setup / hold         +5.2 / +7.6        +4.0 / +8.1
   sign-off slack              -3.1 / --          +4.2 / +8.1
   cells, cell area            65,756, 9,166 um2  65,579, 9,146 um2
   ==========================  =================  ====================

The sign-off figures of the second column are those of
``signoff run signoff/caliban_dsk.toml --only slack`` on that scratch
build (36 of 36 items passed). The flow's final slack and sign-off's now
agree within 0.3 ps for setup and 0.1 ps for hold. The partition keeps the
router's extraction: it has no ECO stage, and its sign-off setup slack is
144.6 ps.

3. Route overflow
=================

The top's global route of the build of ``25b3e47`` ends with 259 tracks of
overflow, and detailed routing starts from 205 tracks (the placement
changed with the strip's supply straps; run 16 had 234 and 190).

3.1 Reading
-----------

At the start of detailed routing 183 gcell edges overflow, 98 horizontal
and 85 vertical, by one or two tracks each, all at y 110 to 130 um in the
north strip. Their x positions repeat from run to run: 482 to 492, 530
to 540, 620 to 680, 768 and 814 to 822 um, at the edges of the middle
and control stages' regions (member 1's at 491 and 531 um, member 2's at
539 um, member 3's at 627 um, member 4's at 679 um, member 5's at 767 um,
member 6's at 815 um and member 7's at 822 um) and in the centre. The cells in 2 um by 4.3 um bins there fill 5 to
19% of the rows, so the overflow is wire and pin demand, not cell density.
The cells with a pin within 1.2 um of those edges are 569 setup-repair
buffers and 474 AND-OR cells (OA332, OA331); traced forward, 333 of these
cells and buffers feed the crossbar's position registers, 96 the slice
outputs and 152 the middle word stages of members 2 to 6. The placer puts
the crossbar's first mux levels beside the middle stages whose words they
select, at the edges of those stages' regions.

The router ends its rounds after five to seven rounds beyond the first
routes with every overflowed edge still holding free tracks, whether its
round limit is 50 or 200, and an incremental pass with no changed net
changes nothing. The overflow is measured against the 25% of each layer's
tracks that the routing adjustment holds back.

3.2 Runs
--------

Placements with the routability target of global placement lowered, each
judged at global route with the route stage's own commands (Table 2, from
the same floorplan and grid as the build of ``25b3e47``):

.. table:: Table 2. Routability targets of placement (global route of the top)

   =======================================  =========  =========  ===============
   placement                                overflow   GR setup   cells, area um2
   =======================================  =========  =========  ===============
   build of ``25b3e47`` (target 1.0)        259 / 205  -62.4 ps   63,925, 9,034.6
   target 0.9                               108 / 107  -6.1 ps    62,332, 9,178.0
   target 0.95                              191 / 155  -65.7 ps   61,912, 9,095.2
   target 0.9, inflation exponent 3         145 / 141  -30.0 ps   64,254, 9,264.1
   target 0.85                              178 / 144  -108.6 ps  62,999, 8,259.5
   target 0.9, global route without timing  129 / 81   -61.6 ps   63,555, 9,384.5
   =======================================  =========  =========  ===============

Overflow is at the first global route and where detailed routing starts.
None reached 0, and the figures do not fall with the target, so no target
was taken: the item stays in signoff/pending (``route_overflow``). A cure
at the cause would keep the crossbar's first mux levels away from the
regions' edges, or give those edges room, and changes the top's placement;
it was not tried.
