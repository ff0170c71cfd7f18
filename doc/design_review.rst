..
   ==========================================================================
   design_review.rst      Review findings and their coverage
   ==========================================================================

======================
Design review findings
======================

1. Review of the plan
=====================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was worked
through a concrete case, and the plan was fixed before the RTL was written.
A later review of the plan added the cases of Section 2. The tests named are
runs of the top-level testbench (``+test=NAME``), the protocol models
(``make model``) and the project's own layout scripts. Every testbench run
named here passes on the RTL, and the two protocol models pass. On the routed
databases of the RTL freeze the north strip's cuts beside the centre carry
54% and 52% of the M4 and M6 tracks (DR-8), the routed partition reads 61.3%
utilization after the outline was corrected once from the first routed run
(DR-9), and the rule report traces all 285 reserved M6 tracks from the west
edge to the east edge with none blocked (DR-10).

Table 1 gives each finding, its severity, the fix and what covers it.

.. table:: Table 1. Findings on the plan

   =====  ========  ================================================================  ======================================================================  ===============================================================
   item   severity  failing case                                                      fix                                                                     covered by
   =====  ========  ================================================================  ======================================================================  ===============================================================
   DR-1   high      an even word waits for a partner after idle cycles, so the word   the store is banked by word with its own enables and addresses; a       ``irregular`` (idle runs of 1 to 8 cycles after even and odd
                    reaches staging after the strobe that reads it and the member     word is written in the next write slot, alone if its partner has not    words, both slot phases, valid stopping after an even word);
                    slips one word                                                    come, so D = 6 for any pattern                                          the staging assertion; the pipeline model
   DR-2   high      after reset no boundary exists, so the first commit never         idle, running and drop states; a commit in idle applies at once; a      ``bringup`` (5 and 8 members); ``errors`` (loss of signal on
                    applies, and a dead member stops the strobe and cannot be         running group drops on loss of lock or a count past 496 words           one of six, drop, retirement, output within two multiframes);
                    retired                                                                                                                                   the message model's deadlock check
   DR-3   high      an admitted member joins with empty staging or a count that       the admitted member is primed at marker N (release at N, count from     ``admit_lead``, ``admit_lag`` (0, 1, 100, 397 words, marker on
                    is not aligned to marker N                                        marker N) and joins the readiness test after the prime delay, and it    even and odd words, commit before, at and after the boundary);
                                                                                      receives no strobe before it joins                                      the message model
   DR-4   medium    expected IDs switch after the markers they apply to have been     the engine names N, the first multiframe whose marker has reached no    ``renumber``, ``renumber_skew`` (0 and 300 ns of skew, no ID
                    checked, so renumbered members raise ID alarms                    active member, with a guard of 32 words; each partition switches at     alarm, slice order scoreboarded)
                                                                                      its own marker N
   DR-5   medium    the latency table and the readiness rule disagree                 named depths D = 6, S = 3, B = 3; a word captured at c is strobed by a  ``workload`` (``FIGURE latency_cycles``); the staging
                                                                                      decision at c+5 >= c + D - B                                            assertion; the pipeline model
   DR-6   medium    writes crossing one at a time are lost on a ring that cannot      settings are written into a bank at ring speed; only the commit         ``config`` (back-to-back writes to every setting, a commit, a
                    stall                                                             crosses; the core copies the held bank; status is mirrored              read-back of everything); the crossings check of the sign-off
   DR-7   medium    a commit pending at a core reset is applied after it              the configuration side cancels on core not ready; the core accepts a    ``reset_commit`` (``rst_n`` swept across a commit, every access
                                                                                      request only after seeing it low since its reset; resets act a fixed    answered once, no setting off its reset value); ``reset``
                                                                                      number of cycles after the pin                                          (each reset alone, together, at minimum length, first access
                                                                                                                                                              after reset)
   DR-8   medium    a 40 um north strip overflows at the widest cut                   a narrow settings bus; the strip and centre are sized from the full     the top's global route, overflow on the cuts beside the centre
                                                                                      wire list at 70% of the M4 and M6 tracks
   DR-9   medium    a partition sized at first synthesis ends above 62%               the first outline takes the synthesized area with scan flops plus       the floorplan check on the placed partition; the utilization
                                                                                      20%, corrected once from the first routed run                           script on the routed one
   DR-10  medium    reserved M6 tracks stop at the partition edges, and a strap does  partitions at one y on one track grid; the top keeps the same M6        the item 7 rule script on the top's final DEF, tracing each
                    not fit between them                                              tracks free through channels and centre; straps fit between them        reserved M6 track from the west edge to the east edge
   =====  ========  ================================================================  ======================================================================  ===============================================================

2. Later review of the plan
===========================

Table 2 gives the cases of the later review that held for the plan.

.. table:: Table 2. Cases of the later review

   ====  =============================================================  =====================================================================  ==============================================================
   item  failing case                                                   fix                                                                    covered by
   ====  =============================================================  =====================================================================  ==============================================================
   LR-1  an admitted member that is dark or not locked never delivers   an admitted member gets its enable and IDs at once; N is named only    ``errors`` (dark and unlocked members admitted: admit timeout,
         marker N, so the running group fills its stores and drops      after it reports lock; without lock within five markers of the group   group unchanged); the message model
                                                                        the commit ends with admit timeout and the group is unchanged
   LR-2  marker N reaches a partition before its new IDs do, so it is   the next IDs are written to every partition first, then the switch is  ``renumber`` (commits a few cycles before a marker); the
         checked against the old ones                                   armed; N is one later when a marker could arrive within the status     message model
                                                                        and command delay
   LR-3  a configuration reset alone clears the bank while the core is  the held bank and the handshake are kept through a configuration       ``reset`` (``cfg_rst_n`` alone during a pending commit)
         copying it, so a mix of old and reset values is applied        reset until the core has answered; bank writes and commits are
                                                                        answered busy until then
   LR-4  the top's IR-drop run has no load for the partitions           the top's power run counts each partition with its own measured power  the top's IR-drop run in sign-off (1.69% on VDD, 1.85% on VSS
                                                                        and 14 mW of SRAM, fed at its M6 supply connections                    on ``top_route_21``)
   LR-5  read answers are one word longer than the requests, so a ring  every request carries its data word, and the answer replaces it word   ``config`` (back-to-back reads and writes)
         that cannot stall overflows                                    for word with a fixed delay of 3 cycles
   ====  =============================================================  =====================================================================  ==============================================================

3. Review of later changes
==========================

The RTL was changed twice after its freeze. The first change followed a
testbench run that failed against specification section 5.1 and was worked
through the same concrete cases as the plan (CR-1). The second mends five
faults of the pointer engine and the commit result, each seen at the ports
of the block (CR-2 to CR-6). Table 3 gives each fault, its fix and the run
that covers it. Each run of CR-2 to CR-6 fails on the RTL before the change
and passes after it. The layout
changes of release 1.2 (runs/repair_census.rst) leave every item of the
plan as it was: the transport stages keep their depth in both directions,
the top's tree still counts each partition's insertion delay, now with a
buffer at each partition clock pin, and the repair margins and scan order
are the flow's own. They were therefore not reviewed as a change of the
plan, and no finding was added.

.. table:: Table 3. Findings on later changes

   ====  ========  ================================================================  =====================================================================  ==============================================================
   item  severity  failing case                                                      fix                                                                    covered by
   ====  ========  ================================================================  =====================================================================  ==============================================================
   CR-1  high      an admitted member that leads the group by more than 1,023 words  the over flag of the count holds from the count's start until the      ``admit_past_store`` (leads of 600, 900 with a late lock, and
                   wraps its 10-bit count before the switch strobe, so the group     next release or prime; a member that is over holds no word; while the  1,100 words: drop before the switch strobe, every earlier word
                   never drops and its words leave 1,024 words late; at a lead of    switch flag is set, a ready admitted member's count is judged too,     right, pending settings applied at once); the 12 other runs
                   900 words the switch strobe reads an overwritten store            so the group drops before the switch strobe                            of the top
   CR-2  high      after an active member misses its marker, naming uses an MFN      the wait is registered with the named MFN, so both come from the same  ``name_after_miss``
                   registered a cycle before the wait ends, so N is one multiframe   tables
                   early; with new IDs the leader keeps its old IDs and the group
                   drops
   CR-3  high      an admitted member whose marker N is bad is never primed; the     an admitted member that is out of lock or has missed its last marker   ``admit_bad_marker``
                   switch strobe waits until a count passes ``DROP_LIMIT`` and the   between naming and its prime ends the admission with admit timeout,
                   group drops                                                       and the group keeps its members and map
   CR-4  low       a member that is not the lowest active member and leads by 447    the reference MFN is taken from the next value of the last-MFN table   ``release_lead_high``
                   words is never released, since the reference MFN is registered a
                   cycle behind the tables
   CR-5  medium    a core reset between the acknowledge and its synchronized sample  the core's reset leaves the commit result unchanged, so the held data  ``reset_after_answer``
                   records result 0, or a mixture of two results                     cannot change while it is sampled
   CR-6  low       a commit with new frame sizes counts a lock loss for every        a lock loss is counted only 15 cycles after the lane's last write of   ``frames_no_loss``
                   locked lane, since the lane is enabled again before its lock      enable 0
                   falls
   ====  ========  ================================================================  =====================================================================  ==============================================================
