..
   ==========================================================================
   handoff_views.rst   Abstracts, timing views and hand-off
   ==========================================================================

====================================
Abstracts, timing views and hand-off
====================================

1. Cause
========

Both floorplans mark every reserved track with a wire-wide obstruction, so
that the level's own router keeps off it. The abstract writer took these
markers as obstructions, so the partition's abstract blocked all of its
reserved M6 tracks and the top's abstract all of its reserved M6 and M7
tracks, the very tracks that the level above must route on. The top's
abstract was also drawn shape by shape without the partitions' own cover,
which left the gaps between its wires, and most of each partition below
M6, open to the chip's router.

The timing views read the functional SDC, whose ``set_driving_cell`` on
every input ``set_drive 0`` did not remove. In the runs below the models
came out byte-identical with and without the driving cell, so only the
procedure changed.

2. Fix
======

The views stages take the markers out before the abstract is written. The
top's abstract covers M1 to M8 over the whole die but for the reserved
bands and the pin edge bands (flow notes, Section 8). The views read the
functional SDC less its ``set_driving_cell`` lines. The partition's
abstract changed, so every top stage ran again, with 4 threads where the
signed-off top had 8.

3. Results
==========

Table 1 compares the signed-off build with the rebuilt one. The abstract
rows come from ``make check-rules``, the rest from the top's final stage
summary, ``make flat-timing`` and ``make check-models``.

.. table:: Table 1. Before and after

   =====================================  ===================  =====================
   item                                   signed-off build     rebuilt
   =====================================  ===================  =====================
   partition abstract, M6 tracks blocked  285 of 285           0 of 285
   top abstract, M6 lines blocked         285 of 285           0 of 285
   top abstract, M7 tracks blocked        5,107 of 5,107       0 of 5,107
   top abstract                           171 MB               1.5 MB
   top final setup, hold                  +5.6 ps, +19.8 ps    +5.8 ps, +20.0 ps
   top cells (stage summary)              77,011               82,201
   top clock-layer rule                   35 shapes, 4 nets    9 shapes, 1 net
   flat setup, hold at SS                 +6.2 ps, +27.8 ps    +5.9 ps, +27.8 ps
   flat setup, hold at FF                 +210.8 ps, +11.6 ps  +213.1 ps, +11.6 ps
   flat skew at SS, FF                    108.2 ps, 63.7 ps    105.9 ps, 67.1 ps
   models against layout, SS and FF       not checked          12,626 arcs, 0 misses
   =====================================  ===================  =====================

The largest difference between model and layout was 0.86 ps at SS and
1.11 ps at FF. The rebuilt top had no router violations.

4. Not run
==========

No whole sign-off run was made of the rebuilt top, so the hand-off
manifest gives its verdict as not run. How much of the top's change comes
from the abstract and how much from the thread count was not separated.
