..
   ==========================================================================
   pdn_track_straps.rst    M6 straps between reserved tracks
   ==========================================================================

====================================
Power straps between reserved tracks
====================================

1. Cause
========

Every fifth M6 track of the partition is reserved, so 0.288 um lies between
the edges of two reserved tracks. A strap of 0.16 um, the next width that the
kit allows above the minimum, needs 0.072 um of spacing on each side, 0.304 um
in all, so only one-track straps (0.032 um) fit. The first partition grid
asked the grid generator for one-track M6 straps over 0.12 um M5 straps. It
made no via between them and removed every strap as floating:

::

   [WARNING PDN-0200] Removing floating shape: VDD (1.0800, 1.1520) - (126.7920, 1.1840) on M6
   [WARNING PDN-0200] Removing floating shape: VDD (1.0800, 6.5920) - (126.7920, 6.6240) on M6

The kit's generated M5-M6 via rule takes M5 of 0.024 um only, and its wide
rule M6 of 0.288 um only. With M5 narrowed to 0.024 um, and with the kit's
fixed via named, the straps were still removed.

2. Fix
======

The one-track straps on M6 (partition and top) and M7 (top), and the M8/M9
mesh above them, are drawn by the flow's own procedure: each strap is a
wire-wide shape centred on a track, with the kit's single-cut via at every
crossing with a shape of its net below, the partitions' M6 pins included. A
strap that crosses nothing below is left out. The partition's M6 straps are
its supply pins.

3. Result
=========

Table 1 gives the partition grid before and after.

.. table:: Table 1. Partition M6 straps

   =============================  =======  ==============
   figure                         before   after
   =============================  =======  ==============
   M6 straps                      0        32
   M5-M6 vias                     0        768
   supply pins                    none     VDD, VSS on M6
   check_power_grid VDD, VSS      not run  connected
   supply shapes near a reserved  0        0
   M6 track (floorplan check)
   =============================  =======  ==============

Static IR drop is not yet judged: it needs the routed partition and the
workload's activity.
