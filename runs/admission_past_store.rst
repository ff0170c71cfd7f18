..
   ==========================================================================
   admission_past_store.rst    Admission that leads by more than the store
   ==========================================================================

===========================================
Admission that leads by more than the store
===========================================

1. Failing run
==============

The testbench run ``admit_past_store`` admits a sixth member that leads the
five-member group by 600, by 900 (with a seventh member locking late, so
that the prime names a marker the store has overwritten) and by 1,100
words. Specification section 5.1 requires each to end in a drop, with every
word before the drop right. On the RTL of the freeze (``18122d6``) the
first part passed under the old expectation, and the other two failed:

- at 1,100 words the 10-bit count of words not yet read passed 1,023 before
  the switch strobe and wrapped, so its over flag fell again, the group
  never dropped (``DROP_COUNT`` 2 against 3) and the member's words left
  1,024 words late;
- at 900 words the switch strobe and the strobe after it read the member's
  overwritten store before the count of the now active member dropped the
  group.

Both came from one rule of the engine: an admitted member's count was
judged only once the member was active, that is after the switch strobe.

2. Fix
======

Three changes in ``pointer_engine.sv`` (commit ``53b3872``), with the text
of specification sections 5.1 and 5.2 to match:

- the over flag of a count holds from the count's start until the member's
  next release or prime, so a count that wraps is still over;
- a member whose flag is set holds no next word, so no strobe can read its
  store;
- while the switch flag is set, a ready admitted member's count is judged
  with the active members', so the group drops before the switch strobe.

The interface's commit table already gives the outcome of a drop while a
commit waits for its multiframe: the group goes idle and the pending
settings are applied at once. The testbench's model expected a switch
first and was corrected to the documents. Built on the RTL of the freeze,
the corrected bench fails all three parts (two words of the member before
the drop at 600, a stale word at 900, the member's words at 1,100).

3. Result
=========

Table 1 gives the bench and mutant figures before and after the change.

.. table:: Table 1. Admission past the store, before and after

   ======================================  ==========================  ==========================================
   quantity                                RTL ``18122d6``             RTL ``53b3872``
   ======================================  ==========================  ==========================================
   ``admit_past_store`` parts passed       1 of 3                      3 of 3 (drops after multiframes 6, 12, 18)
   other top runs                          12 of 12                    12 of 12
   top bench in sign-off (lock, design,    16 of 16 items, without     16 of 16 items, with ``admit_past_store``
   bench)                                  ``admit_past_store``        in the run ``release_backlog``
   throughput, latency                     15 words in 16 cycles, 12   15 words in 16 cycles, 12 cycles
                                           cycles
   top mutants caught                      29 of 30, 19 of 20          29 of 30, 19 of 20 (survivors 7 and 91)
   partition mutants caught                28 of 30, 18 of 20          28 of 30, 18 of 20 (survivors 15, 16, 96,
                                                                       97)
   ======================================  ==========================  ==========================================

None of the 50 top mutants fell on the changed lines, so ``admit_past_store``
is their only test, shown by its failure on the old RTL. The partition is
unchanged. The change also holds a member's ``count_many`` and
``count_one`` flags low while it is over, which adds one gate before those
registers and none on the strobe decision. Equivalence of the new netlists
with the RTL, and timing of the new layout, are in the release build's
sign-off.
