..
   ==========================================================================
   routing.rst         First routed runs of both levels
   ==========================================================================

=====================================
Routed runs of the partition and top
=====================================

1. Partition
============

The first routed partition (``lane_route_1``) met setup by 111.5 ps and hold
by 0.9 ps on the flow's own extraction, with no router violation. Sign-off
read it at +118.1 ps setup and +0.5 ps hold and failed only the equivalence
items, because the scan chains were not yet declared as inserted. Its cells
had grown from 1,183 um2 after synthesis with scan flops to 1,552 um2, so
utilization read 63.0% against 62%.

The outline was corrected once from that run (design review DR-9): the
growth in the outline rule went from 1.20 to 1.32, and the die from 130.032
to 132.624 um. The hold margin went from 6 to 12 ps, since sign-off read hold
about 6 ps below the flow's figure. The rule report then showed that 104 of
687 wide cells had lost their padding in the clock-tree stage, which placed
again without it, and that six clock nets that drive both tree buffers and
clock-gate pins had been routed on M2 to M4. Padding is now set in every
placing stage, and such nets are split.

.. table:: Table 1. Partition runs (slow and fast corners, flow extraction)

   ==============  ===========  =========  ======  ========  ===========  =============
   run             setup (ps)   hold (ps)  cells   router    utilization  sign-off
   ==============  ===========  =========  ======  ========  ===========  =============
   lane_route_1    +111.5       +0.9       9,897   0         63.0%        equiv, rtl
   lane_route_2    +116.6       +7.1       9,541   0         61.3%        not run
   lane_route_3    +116.6       +6.2       9,472   0         61.3%        SIGNOFF PASS
   ==============  ===========  =========  ======  ========  ===========  =============

Sign-off on ``lane_route_3`` passed every item: setup +122.8 ps, hold
+5.4 ps, utilization 61.3%, IR drop 0.59% (1.0% allowed), clock skew 21 ps,
power 38.0 mW with 3.5 mW for each SRAM.

2. Top
======

The first routed top (``top_route_1``) ended with 53,414 router violations.
Its global-route repair had inserted 53,920 buffers (RSZ-9972, "nets into or
over blocks that need sharper edges"), which doubled the cell count and
overflowed the centre. Design repair was taken out of that step.

The second run left 85 violations, all in a 14 um square in the middle of
the centre where the crossbar's 2,048 output registers and their muxes
stood. The slice pins had been placed on every second M5 track over 198 um,
45 um past the centre on each side, so a quarter of the output nets crossed
the north strip's cuts. They now stand on every M5 track within the centre,
and the top is placed routability-driven at a density of 0.60. The cut beside
the centre fell from 101% to 84% of the M4 and M6 tracks.

The third run left 74 spacing violations on M5 where top wires met the
partition's pins, for example::

    violation type: Metal Spacing
        srcs: net:_08946_ inst:g_lane\[0\].u_lane
        bbox = (29.0640, 96.1080) - (29.0880, 96.1920) on Layer M5

The partition's abstract had grown its shapes into one another, closing the
gaps between its M5 pins into one obstruction. Written without growing, the
fourth run routed with no violation and met setup by 23.9 ps.

The fifth run took the engine's registered drop test (the worst path had
run from the count through the drop comparator to the partition commands)
and missed setup by 4.2 ps on the crossbar's output paths, where hold
buffers for the output budget stood. A timing ECO on the routed database
repaired it on extracted parasitics.

.. table:: Table 2. Top runs (slow and fast corners, flow extraction)

   ============  ===========  =========  ===========  ======  ======
   run           setup (ps)   hold (ps)  GR overflow  router  cells
   ============  ===========  =========  ===========  ======  ======
   top_route_1   not timed    not timed  2,281        53,414  99,560
   top_route_2   not timed    not timed  2,000        85      65,278
   top_route_3   -16.3        +7.4       379          74      66,077
   top_route_4   +23.9        +6.0       1,304        0       63,497
   top_route_5   -4.2         +4.0       251          0       66,987
   top_eco_1     +5.7         +8.3       (ECO)        0       69,433
   ============  ===========  =========  ===========  ======  ======

Sign-off on ``top_eco_1`` then failed on hold at the member inputs at the
fast corner (-8.4 ps, 235 endpoints), on hold across the clock crossings in
shift mode (-140.7 ps), where the shift constraints had no crossing
exceptions, and on the slew of the scan inputs, which port buffering had
left out and which run the length of the block to their first flop
(6.5 ns against 0.32 ns).

3. Second round on the top
==========================

The run of Section 2 fed the next changes, each from its report line:

- The north strip's widest cut had carried 1,715 nets against 70% of the
  M4 and M6 tracks of a 56 um strip (84%, design review DR-8). The strip is
  now 67.2 um, and the centre widened to keep the long side eight times the
  short side (1,307.232 by 163.392 um). The cuts beside the centre carry 54%
  and 52%.
- The top's IR drop read 4.46% on VDD and 3.37% on VSS against 2%, worst in
  the centre's north rows, with each bump's current spread along M9 straps
  of 0.4 um. The M8 and M9 straps are now 1.6 um wide.
- 172 of the 2,067 slice output registers stood more than 5% of the period
  from the mean clock arrival (port_skew, 55.6 ps at SS). The top's tree is
  now bounded to 25 ps of skew.
- The member inputs missed hold by 8.4 ps at the fast corner, 17 ps below
  the flow's own figure, so the ECO's hold margin is 20 ps.
- In shift mode the crossings had no bound and missed hold by 140.7 ps; the
  shift constraints now keep the functional crossings' structure and the
  synchronizer bypass of test mode.
- Port buffering had left out the scan inputs and cfg_rst_n, and each top
  scan input crossed the block unbuffered to its chain's first flop at the
  east end (6.5 ns of slew). Each gets a buffer at its pin and repeaters
  every 100 um.

.. table:: Table 3. Top runs of the second round (flow extraction)

   ============  ===========  =========  ======  ======  ==================================
   run           setup (ps)   hold (ps)  router  cells   sign-off
   ============  ===========  =========  ======  ======  ==================================
   top_route_6   +21.5        +19.9      0       73,043  slack: shift hold -105.4 ps
   top_route_7   +4.4         +20.0      0       75,593  slack 36 of 36; electrical 4 of 13
   top_route_8   +10.0        +19.6      0       79,690  slack 36 of 36; electrical 13 of 13
   ============  ===========  =========  ======  ======  ==================================

The whole sign-off of ``top_route_8`` is recorded in Section 4.

4. Sign-off of the present layout
=================================

The partition's whole sign-off run on the frozen RTL passed every item
(SIGNOFF PASS): setup +122.8 ps and hold +5.4 ps, utilization 61.3%, IR drop
0.59% against 1%, power 38.0 mW. The top's whole run on ``top_route_8``
passed lock, size, structure, design, crossings (9 of 9), placement, grid,
equivalence with the synthesized netlist and with the RTL, macros, LVS,
parasitics, electrical (13 of 13), corners, slack (36 of 36 in both modes at
every corner), power and gate-level simulation (24 of 24). Its bench and
coverage items failed on an intermediate state of the testbench that was not
committed; the committed testbench passes bench, coverage and mutants at
both levels in CI. The IR drop, DRC, router rule, clock and levels items had
not finished when this record was written, so they stand open in the
pending list.
