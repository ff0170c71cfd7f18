..
   ==========================================================================
   clock_layer_rerouting.rst   Clock nets routed again onto their layers
   ==========================================================================

=========================================
Clock nets routed again onto their layers
=========================================

1. Cause
========

The clock-first detailed route of ``top_route_22`` cleared the clock-layer
rule on its own placement, but the top rebuilt on the open abstracts and on
the pointer engine's new RTL placed differently, and the rule report of that
build again found a non-leaf clock net off M6 and M7:

.. code-block:: text

   MISS  clock layers  non-leaf wires on M6-M7 only; ... and 9 shapes on 1 nets farther
         clknet_7_1_0_clk on M5 at (657.744 106.535), ...

Every such shape is a step of an M6 wire from one track to the next through
M5, 0.13 to 0.17 um long. The shapes around the step at x 641.8 um, y 106.7
um of the same net on the next build show why the router took it. The M6
track of the clock wire is taken further on by a signal wire and a leaf
clock wire. The M7 track at the step (x 641.792 to 641.824 um) is a reserved
track with its obstruction, and the M7 tracks 0.064 um either side of it carry
signal and clock wires from y 103 to 115 um. The step could only go down.
All steps found lie in the north strip between y 106 and 121 um, where
global routing is most crowded (Section 2 of the run record on clock layers
and overflow).

2. Fix
======

The routing and ECO stages now end with ``reroute_clock_strays``. It lists
the non-leaf clock nets with a shape off the clock pair farther than 1 um
from a pin, the same test as the rule report, and routes each again in a
trial of the router that is kept only when it leaves no violation and the
net on its pair. The tries are: the net alone with the router held to the
pair; then the net with the signal and leaf clock nets within 2, 4 and 8 um
of its steps torn out, the clock net routed first, and the torn-out nets
after it, all without timing. Passes repeat while they clear nets. The
main detailed route keeps timing again, since the clock-first route without
timing cost 17 ps of final setup on the same placement.

Two other setups failed before this one:

- Tearing out the stray nets and routing them with the router held to M6
  and M7 for the whole call, five nets at once, including both clock root
  nets, ran 24 minutes and passed through up to 9,301 violations; the
  root nets' pins at the west edge lie on M4 and M5. With the port pins
  counted as pins, one net took 21 s and routed clean, but on the next
  build two nets could not reach a buffer pin held to the pair (one open,
  "more nets than tracks" at x 586.15 um, y 106.52 um).
- Routing the stray nets again first and without timing, with the other
  nets in place, over three rounds went from 6 to 5 to 4 nets, and eight
  seeds of the router's choices changed nothing for the two hardest nets.

3. Result
=========

Table 1 gives the top's figures of the flow on the same placement. The
third column is the build that landed with this change (flow reports of
the route, ECO and final stages).

.. table:: Table 1. Clock layers of the top before and after

   ================================  ==============================  ==============================  ==============================
   quantity                          clock-first route, no timing    timing-driven route, 3 rounds   timing-driven route, trials
   ================================  ==============================  ==============================  ==============================
   non-leaf nets off M6 and M7       1 after route, 1 after ECO      4 after route                   6 after route, 1 after ECO
   nets left after the repair        1 (final)                       4                               0 (final)
   rule report, top                  1 miss                          not run                         9 passed, 0 missed
   final setup slack (flow)          -12.3 ps                        +3.7 ps                         +4.6 ps
   final hold slack (flow)           +11.9 ps                        +20.1 ps                        +19.1 ps
   cells                             74,043                          75,188                          74,958
   router violations                 0                               0                               0
   ================================  ==============================  ==============================  ==============================

The partition's route left no non-leaf clock net off M5 and M6 on either
build, and its rule report passed 6 of 6. The repair rests on the router
finding room near each step: it is not a proof that every placement can
be cleared, and a net that no try clears stays as routed, to be reported
by the rule check. The whole sign-off of this layout is recorded with the
release build.
