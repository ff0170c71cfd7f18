..
   ==========================================================================
   clock_layers_and_overflow.rst   Top clock layers and global-route overflow
   ==========================================================================

==============================================
Top clock layers and global-route overflow
==============================================

1. Clock wires off M6 and M7
============================

The rule report on the final DEF of ``top_route_21`` found 35 wire shapes
of 4 non-leaf clock nets off M6 and M7, more than 1 um from any pin:

.. code-block:: text

   MISS  clock layers  non-leaf wires on M6-M7 only; ... and 35 shapes on 4 nets farther
         clknet_10_9__f_clk on M5 at (820.992 112.223), ...

Each is a step between two adjacent M6 tracks (0.064 um apart). Two cuts of
one layer 0.064 um apart break the cut spacing, so the detailed router went
down through M5 and M4 with an offset instead of up to M7. The nets were held
to M6 and M7 in global routing and in the router's net settings, but with
timing in the detailed route their layers follow slack.

The top's detailed route now takes the non-leaf clock nets first and runs
without timing, so that they keep to the layers of their guides. Routing
them first alone, with timing kept, still left 25 shapes on 3 nets.

.. table:: Table 1. Clock layers and timing of the top, before and after

   ==============================  ================  ================
   quantity                        ``top_route_21``  ``top_route_22``
   ==============================  ================  ================
   clock shapes off M6 and M7      35 on 4 nets      0
   final setup slack (flow)        +5.6 ps           +1.8 ps
   final hold slack (flow)         +19.8 ps          +20.0 ps
   cells                           77,011            76,709
   router violations               0                 0
   ==============================  ================  ================

The flow's final setup slack fell by 3.8 ps. The fix is not robust: a
rebuild of the top on a partition abstract with its reserved-track markers
taken out (a change that did not land) moved the placement, and the same
routing setup then left 14 shapes on 2 non-leaf ``cfg_clk`` nets off M6
and M7 (first ``clknet_5_1__f_cfg_clk`` at x 481 um, y 107 um), with final
setup +1.0 ps. A routing pass of the clock nets alone, held to M6 and M7
before the signal nets, is still needed. The sign-off run of
``top_route_22`` with its slack and electrical checks alone was started
but had not finished when this record was written; the whole sign-off of
the new layout was not run.

2. Global-route overflow
========================

Global routing of the top ends with 1,440 tracks of overflow on 1,380 gcell
edges, all horizontal (M2 479, M4 570, M6 381), at a layer adjustment of
0.25. Every one of those edges still has free tracks, so the router stops
after four rounds, and detailed routing clears it without violations. The
map below is drawn from the congestion report by scripts/congestion_map.py.

.. image:: pictures/top_global_route_overflow.png

The overflow lies in the lower half of the north strip (y 95 to 130 um),
from x 300 to 1,030 um, and over the whole height of the strip in the
middle of the centre (x 620 to 680 um, the crossbar). The worst column is a
single gcell wide, x 767.79 to 768.36 um, from y 94 to 127 um. The edges
that overflow lie in columns that hold a pair of the top's M5 straps,
which take a stack of V2, V3 and V4 cuts with M3 and M4 landing pads at
every rail, about 37 stacks in 10 um of height. Beside them the horizontal
buses of the transport stages and the crossbar inputs run, each long net
with its repeaters.

The nets on the overflowing edges were counted by what they connect, on the
database of the clock tree stage, which the first global route reads:

.. table:: Table 2. Nets on overflowing edges by the cells they connect (23,026 net crossings)

   ========================================  =======
   cells on the net                          share
   ========================================  =======
   setup, slew and length repeaters          83.3%
   synthesized logic                         48.9%
   transport registers                       30.1%
   hold buffers                              5.2%
   crossbar registers                        3.8%
   clock tree                                2.0%
   ========================================  =======

The overflow therefore comes from the repeated buses, not from the hold
buffers. The added cells of the top, counted by scripts/cell_census.py on
the DEFs of ``top_route_22``, are given in Table 3.

.. table:: Table 3. Top cells by kind

   =============================  ==========  ==========  ==========
   kind                           clock tree  route       final
   =============================  ==========  ==========  ==========
   synthesized cells, in place    28,104      28,104      28,104
   hold buffers                   4,508       12,941      26,505
   setup repeaters                14,506      14,506      14,506
   resized logic copies           935         935         935
   slew and length repeaters      1,812       1,812       1,812
   port buffers                   3,898       3,898       3,898
   scan repeaters and gates       149         149         149
   clock tree buffers             808         808         808
   taps                           7,746       7,746       7,746
   row end caps                   6,736       6,736       6,736
   =============================  ==========  ==========  ==========

Hold buffers are the largest addition to the final netlist (26,505, of
which 13,564 come from the three ECO rounds at a hold margin of 20 ps), but
they are placed after the first global route and carry 5% of its overflow.

Five changes were tried at global route, each rerun from the stage it changes, and
none removed the overflow:

.. table:: Table 4. Attempts at the overflow

   ===========================================================  ==========  ====================
   change                                                       overflow    setup at global route
   ===========================================================  ==========  ====================
   none (``top_route_22``)                                      1,440       -20.9 ps
   M5 straps of the top every 10.8 um instead of 5.4 um          1,299       -15.1 ps
   middle transport stage of each partition in its own band     1,796       +3.2 ps
   of the north strip, nearest partition lowest
   repair buffers between cells of one region join it           1,414       +14.4 ps
   VDD and VSS M5 straps 2.7 um apart, every 5.4 um             3,184       -124.2 ps
   VDD and VSS M5 straps 5.4 um apart, every 10.8 um            2,097       -10.8 ps
   ===========================================================  ==========  ====================

With the adjustment at 0.2, 0.15 and 0.1 instead of 0.25 the same placement
routed globally with 129, 62 and 2 tracks of overflow, so a few edges beside
the M5 strap columns are close to full even without the margin that the
adjustment keeps for the detailed router. The adjustment was not changed.
The overflow stays open in signoff/pending.

3. M3 straps for the top's cells
================================

A sixth attempt was made on the top rebuilt with the pointer engine's new
RTL, whose first global route reads 1,873 tracks of overflow (M2 507, M4
745, M6 590) at -48.7 ps of setup. On that database 1,434 of the 1,873
tracks lay in the two gcells under each M5 strap pair, where every rail
takes a V2, V3 and V4 stack whose 0.046 um M4 pad covers two M4 tracks
every 0.27 um. With the V3 and V4 cuts deleted, global routing alone read
1,586 tracks and the strap-column peak was gone; deleting the V2 cuts
changed nothing. Only 14% of the nets that cross the overflowing edges of
those columns have a pin there, so keeping repeaters out of the columns was
not run.

The grid was then drawn with M3 straps in place of the M5 straps over the
top's cells (a pair every 5.4 um, VIA23 onto the rails), with V3 to V5
stacks only under the M6 straps, and with 0.12 um M5 straps over the M3
straps without cuts to the rails, since M3 alone left the north of the
centre at 2.56% static drop on VDD. Table 5 gives the figures.

.. table:: Table 5. M3 straps of the top

   =========================================  ======  ======  ======  =======  =====================  ========================  ================
   run                                        M2      M4      M6      total    setup at global route  final setup, hold, cells  IR VDD, VSS
   =========================================  ======  ======  ======  =======  =====================  ========================  ================
   M5 straps (rebuilt on the new RTL)         507     745     590     1,873    -48.7 ps               not run                   not run
   M3 straps                                  189     130     124     452      -65.6 ps               -31.9, +20.0, 75,172      2.56%, 1.76%
   M3 straps with M5 straps over them         185     120     105     416      -1.8 ps                +7.0, +20.0, 71,437       2.03%, 1.68%
   =========================================  ======  ======  ======  =======  =====================  ========================  ================

The maps of the first and last run, drawn by scripts/congestion_map.py from
their congestion reports, follow.

.. image:: pictures/top_global_route_overflow_m5_straps.png

.. image:: pictures/top_global_route_overflow_m3_straps.png

The last setup cut the overflow by 78% and routed without violations, but
its VDD drop of 2.03% (21 of 465,442 points) is over the top's share of
2%, so it did not land. With every remaining grid cut and pad deleted, the
same placement still read 436 tracks: what is left sits at the edges of the
``lane_N_middle`` placement regions (the worst at x 768 um, the east edge of
lane 5's region, where 126 repair buffers stand beside the region on the
transport nets) and in the crossbar (x 620 to 680 um), so it is placement
work. The setup figures at global route of these runs swing by over 60 ps
between placements, with the same worst path from a transport stage to the
crossbar, so they are not judged as gains of the grid. Static drop was read
by the sign-off's IR check alone on each layout; more V3 and V4 stacks
between the M6 straps were not tried.
