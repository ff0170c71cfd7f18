..
   ==========================================================================
   release_1_3_engine_faults.rst  Engine faults, their tests and the
                                  top's closure
   ==========================================================================

=====================================================
Release 1.3: engine faults, their tests and closure
=====================================================

Five faults of the pointer engine and the commit result were seen at the
ports of ``caliban_dsk``. This record gives the repair of each, the runs that
show it, and the layouts of the top that followed, in the order run. The
partition's RTL and layout did not change.

1. Faults and repairs
=====================

Table 1 gives each fault, its repair in ``rtl/top/pointer_engine.sv``
(commit ``49a1bb8``) and the testbench run that shows it. Each run fails on
the RTL of ``3ae2eb6`` and passes on ``49a1bb8`` and on every later commit.
On the old RTL the runs stopped with the lines below.

.. table:: Table 1. Faults, repairs and runs

   ======================  ===================================================================  ================================================================================================
   run                     repair                                                               first error on the RTL of 3ae2eb6
   ======================  ===================================================================  ================================================================================================
   ``name_after_miss``     the wait for a missed marker is registered with the named MFN        ``group switched at multiframe 5, expected 6 to 6``
   ``admit_bad_marker``    an admitted member out of lock or past a marker ends the admission   ``output stalled: seq 7168 was delivered by every member at edge 48836``
   ``release_lead_high``   the reference MFN is taken from the next value of the MFN table      ``lead of 447 words: no group release within 1200 cycles``
   ``reset_after_answer``  the core's reset leaves the commit result unchanged                  ``ring: commit result 0, expected one of mask 00001010``
   ``frames_no_loss``      a lock loss counts only 15 cycles after a write of enable 0          ``frames of 40 words: LOCK_LOSS_COUNT: register 0043 reads 01111211 (status 0), expected 00000100``
   ======================  ===================================================================  ================================================================================================

The result of an admission that can no longer join is admit timeout, with
the group unchanged in members and map (specification Section 5.3, step 6).
In ``name_after_miss`` with new IDs, the old RTL switched one multiframe
early or not at all, the leader lost lock and the group was dropped. In
``reset_after_answer`` the old RTL recorded result 0 at delays of 59 to 65
cycles of ``clk`` after the bench received the answer, and the run sweeps
48 to 88.

The mutant check of the top then left mutant 24 alive (the reference
select with member 0's enable inverted), since no run released a group
without member 0. The run ``group_without_zero`` (after ``bringup``) does,
and catches it.

2. Layouts of the top
=====================

Each repair of Section 1 moved the top's placement, and the first three
layouts ended short of setup in the engine, on paths that the earlier
layouts had met by a few picoseconds. Every failing path ran from a late
status or decision register through deep logic to an engine register whose
clock came 60 to 80 ps earlier. Each was mended in the RTL, with the same
function, and the layout was run again (Table 2, flow figures of the final
stage, router extraction of the ECO rounds as in release 1.2).

.. table:: Table 2. Layouts of the top

   =======  =========  ========  =======  ==========  ======================================================================================================
   commit   setup ps   hold ps   cells    area um2    worst path and what followed
   =======  =========  ========  =======  ==========  ======================================================================================================
   49a1bb8  -11.5      +7.5      61,302   8,858.2     status word flag through the 10-bit count adder (eight full adders) into ``count_many``; both sums now formed ahead of the flag
   0d4b049  -2.9       +8.0      64,098   8,992.6     a partition's release error through the drop test into the writer's job registers; the new admission end no longer reads the drop test
   acc2b75  -5.4       +3.8      64,111   9,000.5     pending settings through the bank checks into the commit result; the check's verdict is registered, one cycle more per commit
   96f5b42  +18.5      +8.1      62,051   8,999.2     sign-off ``slack``: setup +24.4 ps, hold in shift mode at FF -5.6 ps from ``rst_n`` into the core reset pipelines
   =======  =========  ========  =======  ==========  ======================================================================================================

The shift-mode miss lies on the reset bypass: with ``test_mode`` high, the
reset pipelines take ``rst_n`` from the pin, which the functional
constraints that the flow reads leave untimed. The last ECO round now holds
``test_mode`` at 1, gives ``rst_n`` and ``cfg_rst_n`` the shift
constraints' minimum input delay, and repairs hold with the same margin
(flow/caliban_dsk/eco.tcl). It found 8 endpoints and added 10 buffers.

The layout of ``f4bc6a3`` then passed sign-off ``slack`` (36 of 36 items,
setup +24.4 ps, hold +8.1 ps), and the release build of ``f536fff``
repeated it exactly (runs/one_build_release_1_3.rst).

3. Checks of the change
=======================

The bench passed 16 of 16 runs on every RTL of Table 2 and on the release
RTL. The top's mutant check on the release RTL caught 29 of 30 mutants and
20 of 20 controls, and its coverage stayed at 100% of lines and branches
with the one exclusion. A formal equivalence of the engine of ``49a1bb8``
against the flag changes of ``0d4b049`` was tried with Yosys's equivalence
passes and did not finish within 25 minutes, so the path changes rest on
the bench, the mutant check and the reading of the RTL, not on a proof. The
commit durations that the interface now gives were measured in the bench's
commits on the RTL before the bank check was registered (idle commits 26
cycles of ``cfg_clk`` from the ``COMMIT`` answer to ``COMMIT_STATUS``,
running commits 22.8 to 23.5 cycles from the first word of multiframe N),
and the one cycle that ``96f5b42`` adds was added to the stated bounds from
the RTL, not measured again.
