..
   ==========================================================================
   lane_placement.rst      First placement of deskew_lane
   ==========================================================================

==========================================
deskew_lane: first synthesis and placement
==========================================

1. Run
======

The partition was synthesized from the RTL and taken through floorplan,
scan swap, power grid and placement with scan stitching:

::

   make build/deskew_lane/place.odb build/deskew_lane/views.odb
   make check-floorplan

Synthesis took 0.5 s and the four layout stages 4 s on 8 threads. The clock
is ideal, and timing is at the slow corner with 5% derates and 25 ps of setup
uncertainty.

2. Outline
==========

The plan's first outline of about 180 x 91 um rested on the estimate of
30,000 cells. Synthesis gave 5,695 cells and 1,183 um2 with scan flops, so
the outline rule of the flow notes, section 1, gives 130.032 x 91.008 um.
The four macros take 49% of the core.

3. Results
==========

Table 1 gives the figures of the placed partition.

.. table:: Table 1. deskew_lane placed

   =================================  ===============================
   figure                             value
   =================================  ===============================
   setup slack, worst                 +124.0 ps
   setup TNS                          0
   hold slack, worst (ideal clock)    +16.1 ps
   cells (without taps)               6,538
   standard-cell area                 1,243.2 um2
   utilization (cells, taps, macros)  60.3%
   port buffers                       296 in, 277 out
   scan flops, chains                 2,585 in 4 chains of 644 to 647
   clock gates                        14 (ICGx1, RVT)
   SLVT cells                         0
   global route overflow              0 (tightest gcell 91%)
   =================================  ===============================

The worst path runs from the capture register ``in_data_q[26]`` through the
marker check to ``u_lock.sts_mfn[5]``:

::

   Startpoint: in_data_q[26]$_DFF_P_
   Endpoint: u_lock.sts_mfn[5]$_DFFE_PP_
                                124.0   slack (MET)

The floorplan check passed all 31 of its items. Its bad cases on the
partition (an unmirrored bank, a strap on a reserved track, a chain cut in
two) each fail it.

A trial global and detailed route of this placement, before any clock tree,
ended with no router violation, so the drawn M6 straps and their vias are
clean by the router's rules.

4. Not checked
==============

Clock tree, routing, hold with a propagated clock and IR drop are not yet
run. The hold buffers that the SRAM inputs need are not in this placement.
