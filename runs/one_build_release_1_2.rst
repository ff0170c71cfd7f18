..
   ==========================================================================
   one_build_release_1_2.rst  First build of release 1.2 by one make signoff
   ==========================================================================

====================================================
First build of release 1.2 by one ``make signoff``
====================================================

This build failed the top's static drop on VSS. Release 1.2 was built
again after the repairs of runs/release_1_2_closure.rst and signed off at
both levels (runs/one_build_release_1_2_rebuild.rst).

1. Run
======

Release 1.2 carries the recovery of area and power at the top of
runs/repair_census.rst. Commit ``be465cc`` was cloned into an empty folder,
with an empty build folder, a copy of the locked limits beside it and an
empty home folder, and built with the thread count pinned:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--release

The one command synthesizes both levels, lays them out to GDS, writes the
views, signs off the partition and then the top under the release bars, runs
every own check and collects the hand-off. It took 99 minutes on the
shared machine, while a continuous-integration run of ``faa88a0`` shared
it for the first half hour, and ended with exit status 2 and the line

.. code-block:: text

   signoff: failed: signoff-caliban_dsk

The sign-off record had been renewed for the new layouts before the run:
a whole sign-off run of the partition (SIGNOFF PASS, 28 passed) and the
placement, routing, power and slack checks of the top, each with
``--record``, on a scratch build whose flow files differ from those of
``be465cc`` in comments only. The release build reproduced that build's
layout: the same final stage summaries (top setup +6.9 ps, hold +8.1 ps,
63,484 cells, 9,089.8 um2; partition +136.6 ps, +5.7 ps, 9,109 cells).

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS deskew_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL caliban_dsk (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults

The top's one failed item:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1516 s
           fail drop/VSS: 2.0737 % (at most 2), 14.5 mV at hold49766 (105.111, 3.51)

The worst place lies in the south strip under member 0, 5.2 um high, where
the member inputs' port buffers and hold buffers stand. That strip now holds
5,713 hold buffers (2,334 in release 1.1), since the buffers at the
partition clock pins clock the partitions' input registers 17 ps later at
FF, and the member inputs toggle with the workload's data. VDD reads 1.67%
(1.43% in release 1.1). The miss stood in signoff/pending as
``caliban_dsk:ir:drop/VSS``; it was found by this build, after the record
run, which had not run the IR check. This build of release 1.2 is
therefore not signed off at the top; the miss was repaired after it, and
its row removed (runs/release_1_2_closure.rst).

3. Own checks
=============

Every own check of ``make signoff`` passed in that run:

.. code-block:: text

   check_rules partition final.def: 6 passed, 0 missed
   check_rules top final.def: 9 passed, 0 missed
   pass  utilization          61.0%, target 62.0% (60.0 to 62.0%)
   pass  channels             widest 10.80 um, limit 12.0 um
   pass  SLVT partition       0.0% SLVT, limit 35.0%: 0 of 9109 cells
   pass  SLVT top             0.0% SLVT, limit 35.0%: 0 of 63484 cells
   pass  SLVT block           0.0% SLVT, limit 35.0%: 0 of 136356 cells
   flat timing SS: setup WNS 7.8 ps, TNS 0.0 ps; hold WNS 21.2 ps, TNS 0.0 ps
   flat skew SS: clk latency 589.9 to 671.9 ps over 29169 register clock pins, spread 82.1 ps against 120 ps
   flat timing FF: setup WNS 220.7 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps
   flat skew FF: clk latency 363.9 to 416.5 ps over 29169 register clock pins, spread 52.6 ps against 120 ps
   scan shift deskew_lane: 4 of 4 chains pass over 1422 cycles
   scan shift caliban_dsk: 16 of 16 chains pass over 6844 cycles
   reset unknown deskew_lane synthesized: pass   (and stitched: pass)
   reset unknown caliban_dsk synthesized: pass   (and stitched: pass)
   equivalence deskew_lane: EQUIVALENT (exit 0)
   equivalence caliban_dsk: EQUIVALENT (exit 0)
   pass  deskew_lane: no router violations
   pass  deskew_lane: setup 136.6 ps, hold 5.7 ps
   pass  caliban_dsk: no router violations
   pass  caliban_dsk: setup 6.9 ps, hold 8.1 ps
   pass  models SS: 12626 arcs within 2% or 2 ps, 0 misses
   pass  models FF: 12626 arcs within 2% or 2 ps, 0 misses

The hand-off manifest of the run names commit ``be465cc``, a clean
worktree, PASS (release) for the partition and FAIL (release) for the top.

4. Figures
==========

The sign-off figures of the run, as the sign-off wrote them to its report
(``build/signoff/NAME/report.json``), are given in Table 1 beside those of
release 1.1 (runs/one_build_m3_grid.rst).

.. table:: Table 1. Sign-off figures of the one build of ``be465cc``

   ===============================  =====================  ========================  ========================
   figure                           ``deskew_lane``        ``caliban_dsk``           ``caliban_dsk``, 1.1
   ===============================  =====================  ========================  ========================
   placed cells                     9,109                  63,484                    73,308
   cell area                        1,467.7 um2            9,089.8 um2               9,851.3 um2
   wire length                      77,418 um              1,521,442 um              1,476,627 um
   utilization                      61.0%                  --                        --
   setup slack (SS, worst mode)     +144.6 ps              +1.6 ps                   +2.0 ps
   hold slack (worst corner)        +4.5 ps                +1.0 ps                   +17.0 ps
   power at the workload            37.67 mW               363.8 mW                  367.8 mW
   static drop, VDD                 0.90%                  1.67%                     1.43%
   static drop, VSS                 0.88%                  2.07%                     1.72%
   router violations                0                      0                         0
   mutants caught (all, control)    28 of 30, 18 of 20     29 of 30, 19 of 20        29 of 30, 19 of 20
   ===============================  =====================  ========================  ========================

The top's own cells take 62.4 mW of the 363.8 mW at the workload; the
rest is the eight partitions at 37.67 mW each from the partition's run.
The figure tables of the integration notes' Section 10 were written from
this build by ``make release-figures`` (doc/release_figures.rst).

5. What stays open
==================

Global routing of the top ends with 234 tracks of overflow at the first
global route and 190 when detailed routing starts (release 1.1: 209 and
190), and detailed routing clears it with no violation. The target of 0 was
missed by the attempts of runs/repair_census.rst, Table 5, and the item
stays in signoff/pending. The hold slacks at sign-off are thinner than in
release 1.1, since no repair now pads ends that meet its margin. The
surviving mutants and their reasons are those of release 1.1.
