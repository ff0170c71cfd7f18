..
   ==========================================================================
   one_build_release_1_2_rebuild.rst  Release 1.2 built again by one
                                      make signoff
   ==========================================================================

==================================================
Release 1.2 built again by one ``make signoff``
==================================================

1. Run
======

The first build of release 1.2 (``be465cc``, runs/one_build_release_1_2.rst)
failed the top's static drop on VSS. The repairs of
runs/release_1_2_closure.rst followed: three M6 supply pairs in the south
strip (``5bd8059``), which a build of ``25b3e47`` passed while failing setup
by 3.1 ps, and the top's ECO and final timing on the open extractor's
parasitics (``421c60d``). Commit ``57c13f6`` was then cloned into an empty
folder, with an empty build folder, a copy of the locked limits beside it
and an empty home folder, and built with the thread count pinned:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--release

The one command synthesizes both levels, lays them out to GDS, writes the
views, signs off the partition and then the top under the release bars,
runs every own check and collects the hand-off. It took 80 minutes, while
a continuous-integration run of the same commit shared the machine for the
first 34 minutes and the census of section 4 for about a minute during the
top's sign-off, and ended with exit status 0 and the line

.. code-block:: text

   signoff: failed: none

The sign-off record (runs/signoff.csv) was that of ``be465cc``; every
figure of this build lay within its 2% (``record``, 17 of 17 items at the
top). After the build, the top's record was renewed from the same build by
``signoff run signoff/caliban_dsk.toml --only placement,routing,power,slack,ir --record``
(5 passed): cell area 9,146.4 um2, wire length 1,546,575 um, 363.96 mW,
setup +4.2 ps, hold +8.1 ps. The partition's record is unchanged.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS deskew_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS caliban_dsk: 31 passed; not applicable: frozen, antenna, faults

The hand-off manifest of the run names commit ``57c13f6``, a clean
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
   pass  SLVT top             0.0% SLVT, limit 35.0%: 0 of 65579 cells
   pass  SLVT block           0.0% SLVT, limit 35.0%: 0 of 138451 cells
   flat timing SS: setup WNS 4.2 ps, TNS 0.0 ps; hold WNS 20.8 ps, TNS 0.0 ps
   flat skew SS: clk latency 599.9 to 711.0 ps over 29169 register clock pins, spread 111.1 ps against 120 ps
   flat timing FF: setup WNS 232.4 ps, TNS 0.0 ps; hold WNS 8.1 ps, TNS 0.0 ps
   flat skew FF: clk latency 361.9 to 426.2 ps over 29169 register clock pins, spread 64.3 ps against 120 ps
   scan shift deskew_lane: 4 of 4 chains pass over 1422 cycles
   scan shift caliban_dsk: 16 of 16 chains pass over 6844 cycles
   reset unknown deskew_lane synthesized: pass   (and stitched: pass)
   reset unknown caliban_dsk synthesized: pass   (and stitched: pass)
   equivalence deskew_lane: EQUIVALENT (exit 0)
   equivalence caliban_dsk: EQUIVALENT (exit 0)
   pass  deskew_lane: no router violations
   pass  deskew_lane: setup 136.6 ps, hold 5.7 ps
   pass  caliban_dsk: no router violations
   pass  caliban_dsk: setup 4.0 ps, hold 8.1 ps
   pass  models SS: 12626 arcs within 2% or 2 ps, 0 misses
   pass  models FF: 12626 arcs within 2% or 2 ps, 0 misses

4. Figures
==========

The sign-off figures of the run, as the sign-off wrote them to its report
(``build/signoff/NAME/report.json``), are given in Table 1 beside those of
the first build of release 1.2 and of release 1.1
(runs/one_build_m3_grid.rst). The partition is the same in both builds of
release 1.2.

.. table:: Table 1. Sign-off figures of the build of ``57c13f6``

   ===============================  =====================  ========================  ========================  ========================
   figure                           ``deskew_lane``        ``caliban_dsk``           ``caliban_dsk``, 1.2      ``caliban_dsk``, 1.1
                                                                                     first build
   ===============================  =====================  ========================  ========================  ========================
   placed cells                     9,109                  65,579                    63,484                    73,308
   cell area                        1,467.7 um2            9,146.4 um2               9,089.8 um2               9,851.3 um2
   wire length                      77,418 um              1,546,575 um              1,521,442 um              1,476,627 um
   utilization                      61.0%                  --                        --                        --
   setup slack (SS, worst mode)     +144.6 ps              +4.2 ps                   +1.6 ps                   +2.0 ps
   hold slack (worst corner)        +4.5 ps                +8.1 ps                   +1.0 ps                   +17.0 ps
   power at the workload            37.67 mW               364.0 mW                  363.8 mW                  367.8 mW
   static drop, VDD                 0.90%                  1.68%                     1.67%                     1.43%
   static drop, VSS                 0.88%                  1.71%                     2.07%                     1.72%
   router violations                0                      0                         0                         0
   mutants caught (all, control)    28 of 30, 18 of 20     29 of 30, 19 of 20        29 of 30, 19 of 20        29 of 30, 19 of 20
   ===============================  =====================  ========================  ========================  ========================

The top's own cells take 62.6 mW of the 364.0 mW at the workload; the rest
is the eight partitions at 37.67 mW each. The worst static drop of the top
now stands in the north rows of the centre (x 819.6 um, y 113 um) on both
nets. The figure tables of the integration notes' Section 10 were written
from this build by ``make release-figures`` (doc/release_figures.rst).

``make census`` on this build (sign-off power of the same run) counts
8,979 hold buffers (5,455 on member inputs, 2,769 on partition outputs, 641
on scan hops) and 20,870 setup repeaters, and gives the top's own cells
62.58 mW, of which 4.70 mW are hold buffers and 23.26 mW setup repeaters.

5. Targets of release 1.2
=========================

.. table:: Table 2. Targets of release 1.2 on this build

   ===================================================  ============  =======================================
   target                                               limit         this build
   ===================================================  ============  =======================================
   hold buffers of the top                              <= 10,000     8,979
   cell area of the top's own cells                     <= 9,250 um2  9,146.4 um2
   power of the top's own cells, workload               < 64.0 mW     62.6 mW
   power of the block, workload                         < 367.8 mW    364.0 mW
   global-route overflow where detailed routing starts  0             205 tracks (first route 259): missed
   sign-off of both levels under ``--release``          PASS          PASS, PASS
   flat timing at SS and FF                             >= 0          SS +4.2 / +20.8 ps, FF +232.4 / +8.1 ps
   skew across the hierarchy                            <= 120 ps     111.1 ps SS, 64.3 ps FF
   static drop, partition and top                       1% and 2%     0.90% / 0.88%, 1.68% / 1.71%
   ===================================================  ============  =======================================

6. What stays open
==================

Global routing of the top ends with 259 tracks of overflow at the first
global route and 205 when detailed routing starts, which detailed routing
clears with no violation; the target of 0 is missed and the item stays in
signoff/pending (runs/release_1_2_closure.rst, section 3). The skew across
the hierarchy rose from 82.1 to 111.1 ps at SS with the new placement,
within its 120 ps. The partition's hold slack at sign-off is +4.5 ps. The
surviving mutants and their reasons are those of release 1.1.
