..
   ==========================================================================
   one_build_release_1_3.rst  Release 1.3 signed off by one make signoff
   ==========================================================================

==================================================
Release 1.3 signed off by one ``make signoff``
==================================================

1. Run
======

Commit ``f536fff`` holds the mended pointer engine, the top's ECO round for
the reset bypass and the top's sign-off record taken from the same layout
(runs/release_1_3_engine_faults.rst). It was cloned into an empty folder,
with an empty build folder, a copy of the locked limits beside it and an
empty home folder, and built with the thread count pinned:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--release

The one command synthesizes both levels, lays them out to GDS, writes the
views, signs off the partition and then the top under the release bars,
runs every own check and collects the hand-off. It took 90 minutes on an
otherwise idle machine, apart from a census of the top's own cells and a
layout picture during the top's sign-off, and ended with exit status 0 and
the line

.. code-block:: text

   signoff: failed: none

The top's figures in runs/signoff.csv were taken with ``--record`` from a
layout of ``f4bc6a3``, which this build repeats exactly (the same
``final.def``). The block's power there was still the figure of release
1.2 (363.96 mW), since a partial run counts the partitions at zero; this
build read 364.63 mW, within its 2%. The ``record`` check passed 17 of 17
items at the top. After the build, the power figure was renewed from it by
``signoff run signoff/caliban_dsk.toml --only power --record`` (364.63 mW,
each partition counted with the 37.67 mW of its own run).

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS deskew_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caliban_dsk: 31 passed; not applicable: frozen, antenna, faults

The hand-off manifest of the run names commit ``f536fff``, a clean
worktree, and PASS (release) for both levels, each with every file that
its sign-off read unchanged.

3. Own checks
=============

Every own check of ``make signoff`` passed in that run:

.. code-block:: text

   check_rules partition final.def: 6 passed, 0 missed
   check_rules top final.def: 9 passed, 0 missed
   pass  utilization          61.0%, target 62.0% (60.0 to 62.0%)
   pass  channels             widest 10.80 um, limit 12.0 um
   pass  SLVT partition       0.0% SLVT, limit 35.0%: 0 of 9109 cells
   pass  SLVT top             0.0% SLVT, limit 35.0%: 0 of 62061 cells
   pass  SLVT block           0.0% SLVT, limit 35.0%: 0 of 134933 cells
   flat timing SS: setup WNS 24.4 ps, TNS 0.0 ps; hold WNS 15.2 ps, TNS 0.0 ps
   flat skew SS: clk latency 609.1 to 721.4 ps over 29203 register clock pins, spread 112.3 ps against 120 ps
   flat timing FF: setup WNS 204.7 ps, TNS 0.0 ps; hold WNS 6.9 ps, TNS 0.0 ps
   flat skew FF: clk latency 365.7 to 439.9 ps over 29203 register clock pins, spread 74.2 ps against 120 ps
   scan shift deskew_lane: 4 of 4 chains pass over 1422 cycles
   scan shift caliban_dsk: 16 of 16 chains pass over 6846 cycles
   reset unknown deskew_lane synthesized: pass   (and stitched: pass)
   reset unknown caliban_dsk synthesized: pass   (and stitched: pass)
   equivalence deskew_lane: EQUIVALENT (exit 0)
   equivalence caliban_dsk: EQUIVALENT (exit 0)
   pass  deskew_lane: no router violations
   pass  deskew_lane: setup 136.6 ps, hold 5.7 ps
   pass  caliban_dsk: no router violations
   pass  caliban_dsk: setup 18.5 ps, hold 8.1 ps
   pass  models SS: 12626 arcs within 2% or 2 ps, 0 misses
   pass  models FF: 12626 arcs within 2% or 2 ps, 0 misses

4. Figures
==========

The sign-off figures of the run, as the sign-off wrote them to its report
(``build/signoff/NAME/report.json``), are given in Table 1 beside those of
release 1.2 (runs/one_build_release_1_2_rebuild.rst). The partition is the
same in both releases.

.. table:: Table 1. Sign-off figures of the build of ``f536fff``

   ===============================  =====================  ========================  ========================
   figure                           ``deskew_lane``        ``caliban_dsk``           ``caliban_dsk``, 1.2
   ===============================  =====================  ========================  ========================
   placed cells                     9,109                  62,061                    65,579
   synthesized cells                5,691                  30,853                    28,679
   cell area                        1,467.7 um2            9,000.0 um2               9,146.4 um2
   wire length                      77,418 um              1,567,757 um              1,546,575 um
   utilization                      61.0%                  --                        --
   setup slack (SS, worst mode)     +144.6 ps              +24.4 ps                  +4.2 ps
   hold slack (worst corner)        +4.5 ps                +8.1 ps                   +8.1 ps
   power at the workload            37.67 mW               364.6 mW                  364.0 mW
   static drop, VDD                 0.90%                  1.74%                     1.68%
   static drop, VSS                 0.88%                  1.69%                     1.71%
   router violations                0                      0                         0
   mutants caught (all, control)    28 of 30, 18 of 20     29 of 30, 20 of 20        29 of 30, 19 of 20
   ===============================  =====================  ========================  ========================

The top's own cells take 63.2 mW of the 364.6 mW at the workload; the rest
is the eight partitions at 37.67 mW each. The worst static drop of the top
stands in the north rows of the centre (VDD at x 819.6 um, y 112.9 um, VSS
at x 488.0 um, y 113.1 um). The figure tables of the integration notes'
Section 10 were written from this build by ``make release-figures``
(doc/release_figures.rst).

``make census`` on this build (sign-off power of the same run) counts
6,238 hold buffers (4,654 on member inputs, 524 on partition outputs, 553
on scan hops) and 18,127 setup repair cells, and gives the top's own cells
63.23 mW.

5. Targets
==========

.. table:: Table 2. Targets of release 1.2 and of the engine faults on this build

   ===================================================  ============  =======================================
   target                                               limit         this build
   ===================================================  ============  =======================================
   runs of the five engine faults                       pass          5 of 5 (bench 16 of 16 runs)
   hold buffers of the top                              <= 10,000     6,238
   cell area of the top's own cells                     <= 9,250 um2  9,000.0 um2
   power of the top's own cells, workload               < 64.0 mW     63.2 mW
   power of the block, workload                         < 367.8 mW    364.6 mW
   global-route overflow where detailed routing starts  0             207 tracks (first route 247): missed
   sign-off of both levels under ``--release``          PASS          PASS, PASS
   flat timing at SS and FF                             >= 0          SS +24.4 / +15.2 ps, FF +204.7 / +6.9 ps
   skew across the hierarchy                            <= 120 ps     112.3 ps SS, 74.2 ps FF
   static drop, partition and top                       1% and 2%     0.90% / 0.88%, 1.74% / 1.69%
   ===================================================  ============  =======================================

6. What stays open
==================

Global routing of the top ends with 247 tracks of overflow at the first
global route and 207 when detailed routing starts, which detailed routing
clears with no violation; the target of 0 is missed and the item stays in
signoff/pending. The flat hold slack at FF is +6.9 ps (the top alone +8.1
ps, the partition alone +4.5 ps). The top's own power, 63.2 mW, is within
0.8 mW of its target. The surviving mutants and their reasons are in
tb/README.rst, Section 6.
