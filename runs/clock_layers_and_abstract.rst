..
   ==========================================================================
   clock_layers_and_abstract.rst   Clock split, clock layers, abstract
   ==========================================================================

=========================================================
Clock-layer rule, skew across the hierarchy and abstract
=========================================================

1. Starting point
=================

The whole sign-off run of the top on ``top_route_8`` passed every item but
three. The router-rule check did not finish its first strip in 90 minutes
(patience 3), and IR drop read 14.9% on VDD and 15.4% on VSS. The drop is
discussed in section 5. The DRC, port-skew and levels items passed, so their
pending rows were taken out. The own scripts still missed the clock-layer
rule (604 shapes on 48 top clock nets, 2 in the partition) and the skew
across the hierarchy (140.2 ps against 120 ps).

2. Skew across the hierarchy
============================

The spread of clk latency was split by kind of pin with the flat netlists
and both levels' parasitics (SS):

.. code-block:: text

   sram  g_lane[6]   600.5 ..  605.1 ps
   lane  g_lane[*]   632.8 ..  704.6 ps
   top              641.3 ..  740.7 ps   (latest: u_status_pipe stage 1, u_word_pipe)

The late top registers sit behind the gated transport stages. Their clock
ran through the buffer that splits a mixed tree net, then the ICG and the
tree behind it:

.. code-block:: text

   clkbuf_leaf_8_clk     BUFx12   523.5 ps
   clkbuf_leaf_split_0   BUFx4    565.5 ps   (added below the tree)
   u_word_pipe...u_icg   ICGx1    613.0 ps
   clkbuf_leaf_2__11167_ BUFx8    726.8 ps   (register pin)

The tree builder hangs clock gates high to allow for the tree behind them,
and the split buffer added one stage below undid that. The split buffer is
now driven from the net one level up. That shortened the partition's own
register spread from 56 to 35 ps and moved every latency earlier, but the
spread stayed at 140.4 ps (``top_route_9``), since the partitions' clock
pins then arrived 31 ps apart.

Two further tries were not kept. The router's own tree tuning after the
split (``top_route_10``) reached 134.9 ps and cost 5.6 ps of setup. Taking
the SRAM clocks one tree level later (``lane_cts_5``), which would have put
them among the registers, stopped the partition's hold repair at its
buffer limit after 3,333 buffers.

3. Clock layers
===============

The router is now held to the clock layers for every net above the leaf
level, which the routing stages list by walking the trees from the clock
ports. The strays that remain at the top are steps of a few tenths of a
micron down to M5 and back, away from any pin.

4. Abstract and the router-rule check
=====================================

A 10 by 10 um window inside a partition took the router's checker more than
15 minutes, against 13 s for a window of the top's own logic. The
partition's abstract held 383,678 drawn obstructions. The same window took
8 s once M1 to M5 had one obstruction each, and the first strip of the check
then took 24 s. The checker also found that the top's router had laid
wires over partition 0 on M4 and M5, between the partition's shapes.

The abstract now keeps the drawn shapes only in a 0.3 um band along the
edge, where the pins are, and on M6, where the reserved tracks must stay
free, with one obstruction per layer over the rest. With the tree tuning
still in, the top then missed setup by 27.1 ps on a status path from
member 0 whose launch clock came late (``top_route_11``). Without it
(``top_route_12``) the top met setup by 4.8 ps and hold by 19.9 ps, and the
router-rule check finished in 1,054 s, with 2,344 markers of one rule:

.. code-block:: text

   Lef58EolKeepOut/M5: _08929_ and inst:g_lane[0].u_lane at 24.240 96.096 um
   Lef58EolKeepOut/M5: _08932_ and inst:g_lane[0].u_lane at 24.816 96.096 um

Each lies 0.1 um inside a partition's north edge, under a pin. The drawn
shape there is the pin's own wire, which runs on from the pin into the
partition, and as an obstruction it stood in the end-of-line keep-out
(0.031 um on M5) of the top wire that lands on the pin. The abstract of the
earlier runs had the same shapes, so these markers were there before too,
hidden by the time-out. Such pin wires (575) are now left out of the
obstruction. The rest of each lies under the covering obstruction, which
starts 0.216 um below the pin.

5. Timing ECO in two rounds
===========================

With that abstract the top placed and routed differently, and the ECO's one
round inserted 12,185 hold buffers against its 20 ps margin. Once routed,
a slice output path from the crossbar missed setup by 41.1 ps
(``top_route_13``):

.. code-block:: text

   u_crossbar.g_position[4].position_data[120]$_DFF_P_/QN   139.9 ps  (14.6 fF, 190.8 ps slew)
   hold42822, hold66014, hold66015 (BUFx4)                  115.9 ps
   slice_data[1144]                                         -41.1 ps slack

The ECO now runs two rounds in its stage, each on freshly extracted wires.
The second round started at -41.0 ps and ended the top at +5.4 ps setup and
+19.4 ps hold with no router violation (``top_route_14``). With this
layout the skew across the hierarchy came to 111.3 ps at SS, below the
120 ps target, and flat setup to +7.3 ps.

.. table:: Table 1. Before and after (flow figures, flat figures from ``make flat-timing``)

   ==============================  ===============  ======================  ===============
   figure                          top_route_8      top_route_12            top_route_14
   ==============================  ===============  ======================  ===============
   top setup / hold (ps)           +10.0 / +19.6    +4.8 / +19.9            +5.4 / +19.4
   flat setup / hold, SS (ps)      +10.0 / +31.8    +5.4 / +28.8            +7.3 / +28.8
   flat skew, SS / FF (ps)         140.2 / 77.7     123.0 / 78.4            111.3 / 62.1
   clock-layer strays, top         604 on 48 nets   45 on 6 nets            8 on 1 net
   clock-layer strays, partition   2 on 2 nets      0                       0
   router-rule check               over 90 min      1,054 s, 2,344 markers  see sign-off
   top cells                       79,690           76,469                  78,557
   ==============================  ===============  ======================  ===============

Sign-off's electrical check then found 7 pins over the 0.32 ns slew limit,
all on one net of the configuration logic. Its driver, an INVx1 in the
centre at x 582 um, has a load in the south strip at x 41 um, and with the
partitions covered on M1 to M5 the net runs along the south strip. Two
repairs on the routed database were tried and not kept. Design repair in
each ECO round buffered 5,115 nets and left setup at -147.0 ps
(``top_route_15``). The strongest inverter alone (INVx13) left the slew at
0.82 ns and setup at -135.8 ps (``top_route_16``). The item stays open.

The whole sign-off run of ``top_route_14`` passed the router-rule check
(0 markers, 2,052 s), port skew, levels and timing in both modes, and
failed DRC with 121 markers of one rule in the 446 windows that the deck
ran:

.. code-block:: text

   fail rule/V4.S.1-2-3: 121 of 'Min. spacing between V4 : 33nm' at (768.40, 96.13),
        (773.00, 96.13), (538.86, 96.13) and 118 more

Each lies on a partition's north pin. With the pin wire gone from the
abstract, the top's router lands its M4-M5 via on the pin, beside the
partition's own V4 cut under the pin, which the abstract does not show
because it has no cut layers. The pin wire had kept the router off. The
item stays open; a pin extended over its own wire, or the pin's V4 cut
added to the abstract, would serve both checks and was not tried.

6. IR drop
==========

The worst node of each rail is the one at which the analysis applies a
partition's own power (38 mW), at the partition's centre: 14.9% on VDD and
15.4% on VSS on ``top_route_14``, as on ``top_route_8``. A run of the
solver with copies of the partition's M6 supply pins drawn as top wires gave
the same figure to four digits, so the figure does not come from the top's
straps over the partition. Of the top's own cells, the north rows of the
centre drop 2.75% on VDD and the south strip 5.26% on VSS, 42 um from the
nearest VSS bump row. The item stays open.

7. Not checked
==============

The skew came under its target with the layout of ``top_route_14`` and not
with that of ``top_route_12``, with the same tree settings, so its margin of
8.7 ps depends on placement. No clock change aimed at the late gated word
stages or at the earliest SRAMs was tried.
