..
   ==========================================================================
   specification.rst      Caliban-DSK design specification
   ==========================================================================

=========================
Caliban-DSK specification
=========================

1. Design
=========

Caliban-DSK is the resize deskew store between the eight FlexO FEC decoders
and the OTUCn framer of a 1.6 Tb/s OTN line chip. It aligns the 200G FlexO
members of one group, releases them together on a common multiframe, and
delivers the ODUC16 signal as sixteen 100G slices in logical order on one
2,048-bit valid-qualified bus. A group is resized at a multiframe boundary,
and across a resize each remaining member's words appear once and in order.

The block is built on ASAP7 for 1.41 GHz (0.709 ns) at the slow corner (SS,
0.63 V, 100 C). It has two levels. The partition ``deskew_lane`` is hardened
once and placed eight times, one for each member. The top ``caliban_dsk``
holds the eight partitions, the pointer engine, the crossbar and the
configuration decoder. Ports, packets and registers are given in the
Caliban-DSK interface document.

2. Sizes
========

The sizes are given in Table 1. The plan's estimates stand beside the
figures of the first synthesis at full size (the runs' synthesis record).
The partition holds a fifth of the planned cells and the top's own logic
four fifths, so the partition's outline is derived from its measured area
(flow notes, Section 1) and not from the plan's 180 um. No function was
added or removed to meet an estimate.

.. table:: Table 1. Sizes

   =========  ===============  =========  ===============  ==================  ==========================
   level      module           instances  cells, estimate  cells, synthesized  SRAM macros
   =========  ===============  =========  ===============  ==================  ==========================
   partition  ``deskew_lane``  8          30,000 each      5,695 each          4 ``fakeram_256x128`` each
   top        ``caliban_dsk``  1          37,000 own       29,371 own          none of its own
   block                                  277,000          74,931              32
   =========  ===============  =========  ===============  ==================  ==========================

``MEMBERS`` on ``caliban_dsk`` is the number of partitions built, 5 to 8, and
is set to 8. A group holds 0 or 5 to ``MEMBERS`` active members at run time.

3. Clocks, modes and resets
===========================

The two clocks are given in Table 2. They are asynchronous. Uncertainty is
25 ps for setup and 8 ps for hold, with 5% on-chip variation on cells and
nets, early and late, at the SS, TT and FF corners.

.. table:: Table 2. Clocks

   ===========  ===================  ===============  =============================
   clock        functional mode      scan shift mode  domain
   ===========  ===================  ===============  =============================
   ``clk``      0.709 ns (1.41 GHz)  10 ns            datapath and control
   ``cfg_clk``  2.5 ns (400 MHz)     10 ns            management ring and registers
   ===========  ===================  ===============  =============================

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1). Every flop is a scan flop except the
first stage of each synchronizer. Wide registers are clock-gated on their
load enable through a clock-gate wrapper around the kit's ICG cell, whose
test enable is ``scan_en``.

Each reset passes through a reset synchronizer in its own domain. The
synchronized core reset runs through a pipeline of equal depth to every
partition and to the top's own registers, and acts synchronously, since the
kit's scan flops have no asynchronous clear. Table 3 gives the depths.

.. table:: Table 3. Reset paths

   =============  ============  =======================================================================================  ==========================================
   reset          synchronizer  pipeline                                                                                 registers in reset
   =============  ============  =======================================================================================  ==========================================
   ``rst_n``      2 flops       3 at the top, then the partition's input flop (the top's own logic gets the same depth)  6 edges after ``rst_n`` is sampled low
   ``cfg_rst_n``  2 flops       1                                                                                        3 edges after ``cfg_rst_n`` is sampled low
   =============  ============  =======================================================================================  ==========================================

What each reset does alone, its minimum length and the outcome against a
pending commit are given in the interface document, Sections 4.5 and 5. In
``test_mode`` with ``scan_en`` low, the synchronizers are bypassed.

4. Partition
============

4.1 Pipeline
------------

The partition's pipeline is given in Table 4, counted from edge c, at which
a word is captured at the partition's pins.

.. table:: Table 4. Partition pipeline

   ====  ================================================================
   edge  stage
   ====  ================================================================
   c     capture registers at the ``in_`` pins
   c+1   marker check stage; ``sts_`` registers report the word
   c+2   bank holding register of the word's bank
   c+3   SRAM write, in the first write slot at or after c+3 (c+3 or c+4)
   c+4   SRAM read, in the read slot after the write (c+4 or c+5)
   c+5   staging register (c+5 or c+6)
   ====  ================================================================

A word captured at edge c is therefore in staging after edge c+6 at the
latest, for any valid pattern, once its lane is released and its bank's
staging has room. This bound is D = 6.

4.2 Marker lock
---------------

Marker lock counts valid words in frame and multiframe position, with
``LANE_FRAME_WORDS`` and ``LANE_MULTIFRAME_FRAMES``. A marker word is good when
``in_marker`` is set at the expected position, its group ID and instance ID
equal the expected IDs, and its MFN is one more than the previous marker's.
The states are given in Table 5.

.. table:: Table 5. Marker lock states

   =======  =======================================================================================================================================================================================================================
   state    behaviour
   =======  =======================================================================================================================================================================================================================
   hunt     a marker word with the expected IDs starts the position counters at itself, with its MFN, and moves to presync
   presync  a good marker at the next expected position counts; the third good marker in a row declares lock; a bad marker, or a marker flag anywhere else, returns to hunt
   lock     a good marker clears the bad count; a bad marker (no marker flag, a wrong ID or a wrong MFN at the expected position) counts, and the third in a row loses lock and returns to hunt; marker flags elsewhere are ignored
   =======  =======================================================================================================================================================================================================================

While locked, a marker at its expected position with a wrong ID pulses
``sts_id_error``, and a word whose ``in_frame_start`` differs from its
position in the frame pulses ``sts_frame_error``. The expected MFN advances
at every expected position, good or bad.

The marker that starts presync counts as the first of the three good
markers. In presync a marker flag out of position returns to hunt, and that
word does not start a new hunt. A bad marker that returns presync or lock to
hunt does not start a new hunt either. ``sts_id_error`` pulses only in lock, for a
marker flag at its expected position with a wrong ID. A missing flag or a
wrong MFN counts as a bad marker without that pulse.

An armed switch for multiframe N acts at the expected position whose expected
MFN is N, with or without a marker flag there: the next IDs become the
expected IDs before that marker is checked. A switch is armed one edge after
its command is captured, and acts on markers captured from then on.

4.3 Deskew store
----------------

The store holds 512 words of 256 bits in four ``fakeram_256x128`` macros
behind an SRAM wrapper. Word w lies in bank w[0] at row w[8:1]. Macro A0
holds bits 127:0 of even words and A1 bits 127:0 of odd words. B0 and B1 hold
bits 255:128 of even and odd words. The even bank (A0, B0) and the odd bank
(A1, B1) each have their own chip enable, write enable and address. The low
datapath serves A0 and A1, and the high datapath serves B0 and B1.

Cycles alternate between a write slot and a read slot, the same in both
banks. Each bank has a holding register for one word. A captured word goes
into its bank's holding register two edges after capture, and the register
is written in the next write slot. Two words of one row arrive together in
one write slot when they come on consecutive cycles ahead of it; otherwise a
word is written alone into its own bank, and its partner follows in a slot of
its own. Consecutive words always lie in different banks, so two write slots
never compete for one bank, and the holding register is free again before
the bank's next word arrives. No word waits for its partner, which bounds D
for any valid pattern.

The write pointer of an enabled lane runs freely around the store. The
partition records the word address and MFN of the last good marker (the word
that pulsed ``sts_marker``) two edges after its capture. The record is
dropped when a newer word overwrites that address, 512 words later. The
partition does not detect overflow of its store, which the engine's drop
rule prevents. The write and read slots alternate from reset.

4.4 Read staging
----------------

Read staging holds two words of each bank, which is two rows, and tracks each
bank's half separately. A release starts the read pointer at the recorded
marker word, which may lie in the odd bank. Staging then prefetches each word
in the read slot after it is written, as long as its bank has room, counting
the entry that a strobe frees in the same cycle. One read strobe moves one
word into the ``out_`` registers. An assertion in the partition checks that
every strobe finds its word in staging.

In ``test_mode`` the SRAMs are held deselected, so that scan patterns never
write them.

5. Pointer engine
=================

5.1 Counts
----------

The engine keeps, for each member, its lock state, the MFN of its last good
marker, the words that have arrived since that marker, and its count of
words that have arrived and have not been read. Each is updated from the
member's ``sts_`` outputs after the status transport. The engine registers
each decision once, and the decision reaches all partitions through the
command transport in the same later cycle.

The words since the marker are counted in 16 bits, with the marker word as
the first. The count saturates at 65,535, above the longest multiframe of
65,520 words (16 frames of 4,095 words). The count of words not yet read is
10 bits wide. A release or a prime starts it from the words since the marker,
held at 1,023 when that figure is larger, so that a start later than the
store allows ends in a drop and not in a wrapped count. A flag registered with
the count is set when the count passes ``DROP_LIMIT`` and stays set until the
next release or prime of the member, so that an admitted member whose count
grows past 1,023 before the switch strobe is still seen as over. A member
whose flag is set holds no next word.

The count takes each strobe one cycle after the strobe is registered in the
decision register, so that no adder follows the decision. In the cycle after a
strobe the count still includes the word that the strobe reads. A member holds
the next word when its count less its own bit of the decision register is at
least one, which two flags registered with the count (count above one, count
equal to one) give without an adder. The readiness rule is therefore the
following. A strobe is registered at an edge when, in the cycle that ends at
that edge, the group is running, the readiness test holds at least one member,
and every member in the test has passed its prime delay and holds the next
word. The readiness test is the active set, or the new group while the switch
flag is set (Section 5.3).

The depths that the readiness rule rests on are given in Table 6.

.. table:: Table 6. Depths of the readiness rule

   ====  ======  ============================================================================================================
   name  cycles  path
   ====  ======  ============================================================================================================
   D     6       capture at the partition pins to the word in staging
   S     3       partition ``sts_`` register to the engine's count register (two transport stages and the count)
   B     3       engine decision register to the partition's command register (two transport stages and the command register)
   ====  ======  ============================================================================================================

A word captured at edge c is reported at edge c+1 and counted at edge c+4.
The earliest decision that may strobe it is registered at edge c+5, reaches
the partition at edge c+8 and loads ``out_`` at edge c+9, and the count
takes that strobe at edge c+6. Staging holds the word from edge c+6, so the
rule c + D - B <= decision holds with two cycles to spare.

The constants of the engine are given in Table 7, with their names in the
RTL.

.. table:: Table 7. Engine constants

   ===================  =========  ==================================================================================================
   name                 value      rule
   ===================  =========  ==================================================================================================
   ``PRIME_DELAY``      6 cycles   from the release or prime of a member to the first strobe decision that may include it
   ``DROP_LIMIT``       496 words  a count above it drops the group (the store's 512 words less 16 in flight)
   ``RELEASE_LIMIT``    448 words  largest number of words since the common marker of any active member at an idle release
   ``RELEASE_BACKLOG``  64 words   at an idle release, at least one active member has at most this many words since the common marker
   ``SWITCH_GUARD``     32 words   N skips a marker that a member reporting the largest MFN reaches within this many words
   ===================  =========  ==================================================================================================

At an idle release a count holds at most ``RELEASE_LIMIT`` words, and the
words that arrive during the prime delay and the status transport add at most
6 + 4 before the first strobe, so a count stays within 458 words, below
``DROP_LIMIT``. The bound at the switch strobe is derived in Section 5.2.

5.2 Group states
----------------

The engine has three group states.

Idle
   No group is released, after reset or after a drop. A commit takes effect at
   once. The engine releases all active members at marker K when every active
   member is locked, reports K as the MFN of its last good marker and has at
   most ``RELEASE_LIMIT`` words since that marker, and at least one of them
   has at most ``RELEASE_BACKLOG`` words since it. The test reads every
   member's lock, last MFN and words since its marker from the same cycle.
   Each count is then the member's words since marker K, and the engine enters
   running.

Running
   A common read strobe is issued in each cycle in which every member in the
   readiness test holds the next word. A member enters the readiness test
   ``PRIME_DELAY`` cycles after its release, so that staging holds its first
   word before the first strobe reaches it.

Drop
   When an active member loses lock, the count of an active member passes
   ``DROP_LIMIT``, or the partition of an active member reports that a release
   named a marker that is not in its store (``sts_release_error``), the group
   is dropped. While the switch flag is set, the count of an admitted member
   that has passed its prime delay is judged as well, so an admission that
   leads by more than the store holds drops the group before the switch
   strobe, and no strobe reads its store. The engine stops every lane, counts
   the drop, and returns to idle in the next cycle. Only a running group is
   dropped. While the group is idle, a loss of lock only delays the release.

The release waits for a fresh marker to keep the backlog of the group small.
The member that reported marker K last holds the fewest words at the release,
and the common strobe reads its words as they arrive, so its count falls only
in its idle input cycles. The words that it holds past the marker at the
release therefore stay as a backlog in every store until idle input cycles
drain it. Every member arrives within one window of 397 words (300 ns) of
every other, also members that are in the group at different times (interface
Section 2.1). The read position stays within 64 words of the latest member
that the group has held since its release, and an admitted member is at most
397 words ahead of that member, so it holds at most 397 + 64 = 461 words at
the switch strobe, below ``DROP_LIMIT``. A release at ``RELEASE_LIMIT`` words
would leave it 845 words and drop the group. When the last member is already
more than ``RELEASE_BACKLOG`` words past marker K, the release waits for the
next common marker.

5.3 Commit in a running group
-----------------------------

A commit in a running group may admit members, retire members and give new
logical positions and instance IDs. It may change the group ID. A commit that
changes the frame sizes is refused. It proceeds in these steps.

1. Each admitted member is given its enable and its new IDs at once over the
   settings bus, because it is not active yet.
2. The engine waits until every admitted member reports lock. If one has not
   locked when five markers of the group have arrived since its settings
   were written, the commit ends with admit timeout, the admitted members are
   disabled again, and the group is unchanged. The markers counted are those
   of the active member of lowest index that are captured at its partition
   pins from 8 x ``MEMBERS`` + 1 cycles of ``clk`` after the core takes the
   commit (65 at ``MEMBERS`` = 8), when the settings writes have ended. Lock
   takes three markers of the admitted member, and its markers may lag the
   group's by up to one multiframe, so the timeout leaves it one marker to
   spare.
3. The next IDs of every member of the new group are written over the
   settings bus.
4. The engine names multiframe N, the first whose marker has reached no
   active member. It is one more than the largest MFN reported by an active
   member, or two more when a member that reported that MFN has
   ``SWITCH_GUARD`` words or fewer left before its next marker, since that
   marker could reach the partition's check before the switch command does
   (the status and command transports take S + B + 1 cycles, and the
   partition checks a marker one cycle after capture). Naming waits while an
   active member has missed its marker, that is, while it has received more
   words than a multiframe holds since its last good marker. Its last MFN then
   no longer names the multiframe it is in, and N could name a marker that it
   has already passed. The wait ends when that member reports a good marker
   again, and N is then named with that marker counted, or with the drop
   that follows its loss of lock. Without a wait, N is named from the member
   words captured at the partition pins up to 8 x ``MEMBERS`` - 1 cycles of
   ``clk`` after the core takes the commit (63 at ``MEMBERS`` = 8), or, in an
   admission, up to 8 x ``MEMBERS`` + 2 cycles after the capture of the marker
   at which the last admitted member locks (66). The core takes a commit at
   most 3 cycles of ``clk`` after the answer to the ``COMMIT`` write leaves
   the block, so a commit written far enough from every member's next marker
   names a multiframe that the writer can know.
5. The switch command for N goes in one cycle to every member that is in
   both the old and the new group. An admitted member already holds its new
   IDs and gets no switch, since a switch armed before it has locked could
   act at a marker of the wrong multiframe.
6. Each admitted member is primed when its marker N has arrived, which may be
   before N is named if it leads the group: the engine sends it a release at
   N, starts its count from its words since marker N, and lets it enter the
   readiness test after the prime delay. The partition releases only at a good
   marker, so an admitted member that is out of lock, or has missed its last
   marker, at any time from the naming of N until it is primed cannot join at
   N. The commit then ends with admit timeout, the admitted members are
   disabled again, and the group keeps its members, positions, map and
   ``slice_enable``. The members that the switch command for N has reached
   still take their next IDs at their marker N.
7. The strobe that reads the first word of multiframe N is the switch strobe.
   The switch flag is set by the strobe that reads the last word of
   multiframe N - 1 while the switch is armed, and the next strobe is the
   switch strobe. Since marker N has reached no active member when N is
   named, the switch is armed before that strobe. The switch strobe waits
   until every admitted member is primed and ready. From it on, the
   readiness test, the map and ``slice_enable`` are those of the new group,
   and the map and ``slice_enable`` reach the crossbar with the words of that
   strobe. Retired members are stopped and disabled after it.
8. The commit ends with the result applied.

The map and ``slice_enable`` of the pending settings are decoded and
registered in every cycle from the cycle after the commit is accepted, and
the switch strobe only loads them into the map register. The switch flag is
a register as well. Both are in place at least one cycle ahead of the switch
strobe, so that no decode lies on the path of the strobe decision.

A drop during these steps ends them. The group goes idle, and the pending
settings are applied at once, with the result applied. A drop in the cycle
in which an admission ends with admit timeout leaves the group idle with the
settings that it had.

The block does not report N. No register or port carries it, and nothing is
sent toward the far end of a member. What the block provides is the rule above
and the switch of each remaining member's expected IDs at its own marker N.
The result applied comes only after marker N has reached every member of the
new group, so it cannot time a change at the far end either. The far end of an
admitted member must already send its new IDs when the commit is written,
since its partition locks on them. The far end of a remaining member whose
group ID or instance ID the commit changes must send the new IDs from its
marker N on, and it must learn N by means outside the block. A commit that
keeps the IDs of every remaining member needs nothing of the far ends. Each
marker that arrives with IDs other than those that the partition expects is a
bad marker and pulses ``sts_id_error`` (Section 4.2), so three in a row lose
lock and drop the group.

5.4 Commit in an idle group
---------------------------

A valid commit in an idle group writes every partition's settings (enable,
IDs, frame sizes), applies the active set, the map and ``slice_enable``,
stops every lane, and ends with the result applied. A commit with no active
member leaves the engine idle.

The engine looks for a common marker only once the commit handshake has ended.
By then, status that a partition sent before its settings were written has
passed the status transport, so a release never rests on a lock or marker that
the writes have cleared. A lane is disabled, so that it loses its lock and the
engine drops its last marker, only when the commit changes the frame sizes or
disables it. A lane that keeps its enable and frame sizes also keeps its lock
and last marker across new IDs, and the first release may rest on a marker
that it checked against its old IDs.

6. Top datapath
===============

Transport registers in the north strip carry ``out_`` words, ``sts_``,
``ctl_`` and the settings bus between the partitions and the centre, at two
stages for every partition in each direction. The crossbar sits at the centre
in front of the output registers. Logical position p takes the word of the
member that the applied map assigns to p, and the output registers load the
crossbar's result. The map and ``slice_enable`` are delayed from the engine's
decision by the depth of the command transport, the ``out_`` register and the
data transport, so that they change with the words of the switch strobe.

7. Configuration
================

The configuration decoder sits at the west end, next to its pins, in the
``cfg_clk`` domain. It forwards and answers packets with a fixed delay of
three cycles (interface document, Section 4). Settings are written into a
bank in the ``cfg_clk`` domain. Only the commit crosses into the ``clk``
domain, by a four-phase request and acknowledge handshake through two-flop
synchronizers, and the core copies the held bank when it accepts the
request. The result travels back with the acknowledge as held data, which
the core's reset leaves unchanged.

Status is mirrored into the ``cfg_clk`` domain by a four-phase handshake that
repeats continuously. The core loads a hold register when it sees the
request, and the configuration side copies it into the mirror when it sees
the acknowledge. A core-ready level crosses through its own synchronizer.

Settings reach the partitions over the narrow settings bus in the ``clk``
domain. Address and data are shared by all partitions, and each partition
has its own strobe. The settings writer issues one write per cycle.

8. Latency
==========

The latency of the last member of a group, from its partition pins to the
block outputs without contention, is given in Table 8, with the word captured
at edge c.

.. table:: Table 8. Latency

   =============================  ====
   step                           edge
   =============================  ====
   capture at the partition pins  c
   ``sts_`` report                c+1
   status transport, two stages   c+3
   count in the engine            c+4
   decision register (strobe)     c+5
   command transport, two stages  c+7
   partition command register     c+8
   ``out_`` register              c+9
   data transport, two stages     c+11
   crossbar and output register   c+12
   =============================  ====

The latency is 12 cycles against the limit of 16. Four cycles remain for
transport stages that the floorplan may need.

9. Physical plan
================

The block fills a slot of 1,307.232 by 163.392 um, with the eight
partitions of 132.624 by 91.008 um in one row 5.184 um above the south
edge, 10.8 um apart, four on each side of a centre 172.8 um wide, and a
north strip of 67.2 um. The floorplan and its derivation are given in the
flow notes.

The clock ``clk`` enters at the middle of the south edge. Skew across the
hierarchy, the spread of clock arrival over every register and SRAM clock
pin of both levels, is at most 120 ps.

The block is fed from bumps on its M9 mesh. Each rail has bumps of 16 um on
a 50.4 um grid, VSS offset from VDD by half a pitch in each direction. The
static IR-drop limit of 3% of the supply per rail is shared as 1% inside the
partition, which is fed at its M6 supply pins, and 2% in the top, with
3.5 mW for each SRAM macro.
