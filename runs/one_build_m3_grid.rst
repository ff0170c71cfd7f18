..
   ==========================================================================
   one_build_m3_grid.rst  Release 1.1 signed off by one make signoff
   ==========================================================================

==================================================
Release 1.1 signed off by one ``make signoff``
==================================================

1. Run
======

Release 1.1 carries the top's overflow fix of runs/global_route_overflow.rst
(M3 straps, word registers over the partition pins, placement density 0.45
and the move of late clock gates in the ECO stage) and the testbench run
``release_lead``. Commit ``125d9ab`` was cloned into an empty folder, with
an empty build folder, a copy of the locked limits beside it and an empty
home folder, and built with the thread count pinned:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--release

The one command synthesizes both levels, lays them out to GDS, writes the
views, signs off the partition and then the top under the release bars, runs
every own check and collects the hand-off. It took 80 minutes on the
shared machine and ended with exit status 0 and the line

.. code-block:: text

   signoff: failed: none

The sign-off record had been renewed for the new top before the run. The
placement, routing, power and slack checks were run with ``--record`` on a
scratch build of ``9486e5b``, whose flow files are those of ``125d9ab``,
after a whole sign-off run of the partition in that build (SIGNOFF PASS, 29
passed), since the top's power counts each partition with its own run. The
first power record, without the partition's run, read 64.0 mW, the top's
own cells alone, and was not committed. No figure of the scratch build
enters what follows.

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
   pass  SLVT top             0.0% SLVT, limit 35.0%: 0 of 73308 cells
   pass  SLVT block           0.0% SLVT, limit 35.0%: 0 of 150276 cells
   flat timing SS: setup WNS 6.0 ps, TNS 0.0 ps; hold WNS 27.8 ps, TNS 0.0 ps
   flat skew SS: clk latency 577.4 to 689.7 ps over 29169 register clock pins, spread 112.3 ps against 120 ps
   flat timing FF: setup WNS 203.2 ps, TNS 0.0 ps; hold WNS 7.8 ps, TNS 0.0 ps
   flat skew FF: clk latency 346.5 to 416.5 ps over 29169 register clock pins, spread 70.0 ps against 120 ps
   scan shift deskew_lane: 4 of 4 chains pass over 1422 cycles
   scan shift caliban_dsk: 16 of 16 chains pass over 6810 cycles
   reset unknown deskew_lane synthesized: pass   (and stitched: pass)
   reset unknown caliban_dsk synthesized: pass   (and stitched: pass)
   equivalence deskew_lane: EQUIVALENT (exit 0)
   equivalence caliban_dsk: EQUIVALENT (exit 0)
   pass  deskew_lane: no router violations
   pass  deskew_lane: setup 116.7 ps, hold 11.6 ps
   pass  caliban_dsk: no router violations
   pass  caliban_dsk: setup 5.5 ps, hold 20.0 ps
   pass  models SS: 12626 arcs within 2% or 2 ps, 0 misses
   pass  models FF: 12626 arcs within 2% or 2 ps, 0 misses

The hand-off manifest of the run names commit ``125d9ab``, a clean
worktree, and the verdict PASS (release) for both levels.

4. Figures
==========

The sign-off figures of the run, as the sign-off wrote them to its report
(``build/signoff/NAME/report.json``), are given in Table 1 beside those of
the one build of release 1.0 (runs/one_build.rst).

.. table:: Table 1. Sign-off figures of the one build of ``125d9ab``

   ===============================  =====================  ========================  ========================
   figure                           ``deskew_lane``        ``caliban_dsk``           ``caliban_dsk``, 1.0
   ===============================  =====================  ========================  ========================
   die                              132.624 x 91.008 um    1,307.232 x 163.392 um    the same
   placed cells                     9,621                  73,308                    74,959
   cell area                        1,523.4 um2            9,851.3 um2               9,854.0 um2
   wire length                      77,846 um              1,476,627 um              1,454,025 um
   utilization                      61.5%                  50.5%                     50.5%
   setup slack (SS, worst mode)     +123.0 ps              +2.0 ps                   +5.1 ps
   hold slack (worst corner)        +11.6 ps (FF)          +17.0 ps (FF)             +17.2 ps (FF)
   clock skew                       29 ps                  79 ps                     66 ps
   power at the workload            38.0 mW                367.8 mW                  367.9 mW
   static drop, VDD                 0.90%                  1.43%                     1.43%
   static drop, VSS                 0.88%                  1.72%                     1.92%
   router violations                0                      0                         0
   rule deck violations             0                      0                         0
   mutants killed (all, control)    93.3%, 90.0%           96.7%, 95.0%              96.7%, 95.0%
   ===============================  =====================  ========================  ========================

The clock skew of the table is the sign-off's figure for the top's own
registers; the skew across the hierarchy, which the specification bounds,
is the spread of the flat timing check in section 3 (112.3 ps at SS, 70.0
ps at FF, against 100.7 and 55.1 ps in release 1.0).

The partition is the same layout as in release 1.0, and its figures are
equal. The top's setup slack at sign-off is 3.1 ps lower than in release
1.0 and its hold slack 0.2 ps lower; both are met at every corner in both
modes. The flow's own final figures for the top are +5.5 ps of setup and
+20.0 ps of hold, with 0 router violations and 73,308 cells.

5. What stays open
==================

Global routing of the top ends with 209 tracks of overflow at the first
global route and 190 when detailed routing starts, against 1,850 and 1,517
in release 1.0, and detailed routing clears it with no violation. The item
stays in signoff/pending. The surviving mutants and their reasons are those
of release 1.0; the new run ``release_lead`` catches none of them.
