..
   ==========================================================================
   top_placement.rst       First placements of caliban_dsk
   ==========================================================================

====================================
caliban_dsk: synthesis and placement
====================================

1. Runs
=======

The top was synthesized from the full RTL with the partition as a black box
and placed around eight copies of the partition's abstract and timing view,
with ``make place``. The clock is ideal, and timing is at the slow corner with
5% derates and 25 ps of setup uncertainty. Table 1 gives the three runs that
decided something.

.. table:: Table 1. Top placements

   ===  ===========================================  ========  ========  ======  =========
   run  change                                       WNS (ps)  TNS (ps)  cells   cell area
   ===  ===========================================  ========  ========  ======  =========
   1    first run with the pointer engine            -132.3    -2,117.2  54,878  7,412 um2
   2    commit-result crossing constraint renamed    -38.4     -2,687.4  53,488  7,242 um2
   3    reference MFN registered in the engine       +9.3      0         55,807  7,479 um2
   4    readiness cleared at retirement (this tree)  +13.9     0         53,465  7,216 um2
   ===  ===========================================  ========  ========  ======  =========

2. Paths and fixes
==================

Run 1 failed on the commit result crossing into the configuration domain:

::

   Startpoint: u_engine.commit_result[0]
   Endpoint:   u_config.u_commit.held_result[0]
   slack (VIOLATED)  -132.3

The result had been given a holding register so that ``COMMIT_STATUS``
updates its result, count and pending bit together, and the set_max_delay of
the crossing still named the old endpoint. Renaming it in the SDC removed
the path from single-cycle timing.

Run 2 failed inside the engine:

::

   Startpoint: u_engine.active[1]
   Endpoint:   u_engine.ctl_mfn[49]
   slack (VIOLATED)  -38.4

The MFN of the lowest active member came from a priority select over the
active set, fed the release test and then the command registers of all
eight partitions. Registering the reference MFN takes the select out of the
path at the cost of one cycle before a release, which the release rule
allows. Run 3 placed with no failing endpoint.

3. Congestion
=============

Global route after placement shows no overflow, with 5.2% of the die above
100% of what detailed routing can fill. The cuts through the north strip
beside the centre carry 2,353 (west) and 2,189 (east) nets against 2,044
tracks of M4 and M6, which is above the 70% that DR-8 set. This stays open
until the strip or the transport buses are reworked.

4. Not checked
==============

No clock tree, routing, hold with a propagated clock or flat timing across
the levels has been run at this stage.
