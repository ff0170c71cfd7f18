..
   ==========================================================================
   one_build.rst       Both levels signed off by one make signoff
   ==========================================================================

===============================================
Both levels signed off by one ``make signoff``
===============================================

1. Run
======

Commit ``fb88899`` was cloned into an empty folder, with an empty build
folder, a copy of the locked limits beside it and an empty home folder, and
built with the thread count pinned:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--release

The one command synthesizes both levels, lays them out to GDS, writes the
views, signs off the partition and then the top under the release bars, runs
every own check and collects the hand-off. It took 100 minutes on the shared
machine and ended with exit status 0 and the line

.. code-block:: text

   signoff: failed: none

The committed sign-off record already held this layout's figures (written
from the release build of ``0e6c0dc``, whose layout is the same), so the
record check passed in the same run. No second run, and no figure of
another run, enters what follows.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS deskew_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caliban_dsk: 31 passed; not applicable: frozen, antenna, faults

3. Own checks
=============

Every own check of ``make signoff`` passed in that run:

.. code-block:: text

   check_rules partition final.def: 6 passed, 0 missed
   check_rules top final.def: 9 passed, 0 missed
   pass  utilization          61.5%, target 62.0% (60.0 to 62.0%)
   pass  SLVT partition       0.0% SLVT, limit 35.0%: 0 of 9621 cells
   pass  channels             widest 10.80 um, limit 12.0 um
   pass  SLVT top             0.0% SLVT, limit 35.0%: 0 of 74959 cells
   pass  SLVT block           0.0% SLVT, limit 35.0%: 0 of 151927 cells
   flat timing SS: setup WNS 2.4 ps, TNS 0.0 ps; hold WNS 26.8 ps, TNS 0.0 ps
   flat skew SS: clk latency 563.4 to 664.2 ps over 29169 register clock pins, spread 100.7 ps against 120 ps
   flat timing FF: setup WNS 204.6 ps, TNS 0.0 ps; hold WNS 11.6 ps, TNS 0.0 ps
   flat skew FF: clk latency 340.7 to 395.8 ps over 29169 register clock pins, spread 55.1 ps against 120 ps
   scan shift deskew_lane: 4 of 4 chains pass over 1422 cycles
   scan shift caliban_dsk: 16 of 16 chains pass over 6810 cycles
   reset unknown deskew_lane synthesized: pass   (and stitched: pass)
   reset unknown caliban_dsk synthesized: pass   (and stitched: pass)
   equivalence deskew_lane: EQUIVALENT (exit 0)
   equivalence caliban_dsk: EQUIVALENT (exit 0)
   pass  deskew_lane: no router violations
   pass  deskew_lane: setup 116.7 ps, hold 11.6 ps
   pass  caliban_dsk: no router violations
   pass  caliban_dsk: setup 2.4 ps, hold 19.4 ps
   pass  models SS: 12626 arcs within 2% or 2 ps, 0 misses
   pass  models FF: 12626 arcs within 2% or 2 ps, 0 misses

The hand-off manifest of the run names commit ``fb88899``, a clean
worktree, and the verdict PASS (release) for both levels, each with every
file that its sign-off read unchanged.

4. Figures
==========

The sign-off figures of the run, as the sign-off wrote them to its report
(``build/signoff/NAME/report.json``):

.. table:: Table 1. Sign-off figures of the one build of ``fb88899``

   ===============================  =====================  ========================
   figure                           ``deskew_lane``        ``caliban_dsk``
   ===============================  =====================  ========================
   die                              132.624 x 91.008 um    1,307.232 x 163.392 um
   placed cells                     9,621                  74,959
   cell area                        1,523.4 um2            9,854.0 um2
   utilization                      61.5%                  50.5%
   setup slack (SS, worst mode)     +123 ps                +5 ps
   hold slack (worst corner)        +12 ps (FF)            +17 ps (FF)
   clock skew                       29 ps                  66 ps
   power at the workload            38.0 mW                367.9 mW
   static drop, worst net           0.90%                  1.92%
   router violations                0                      0
   rule deck violations             0                      0
   mutants killed (all, control)    93.3%, 90.0%           96.7%, 95.0%
   ===============================  =====================  ========================

Every figure equals that of the release build of ``5c9702e``, since the
flow repeats exactly from the same inputs at a pinned thread count.

5. What stays open
==================

The global-route overflow of the top (1,850 tracks at the first global
route, 1,517 when detailed routing starts) is the same as in the release
build, since the layout is the same; it stays in signoff/pending. The
surviving mutants and their reasons are those of the release build.
