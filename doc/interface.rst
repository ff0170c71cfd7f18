..
   ==========================================================================
   interface.rst          Ports, packets and registers of Caliban-DSK
   ==========================================================================

=====================
Caliban-DSK interface
=====================

1. Overview
===========

Caliban-DSK has one core clock domain (``clk``), which carries the member
inputs, the slice outputs and every unit of the datapath, and one
configuration domain (``cfg_clk``), which carries the management ring and the
settings bank. This document gives every port, the marker word, the
configuration packet and the register map, and states the outcome wherever
two requests can meet on one address or resource.

All sizes in this document are for ``MEMBERS`` = 8, the value that is built.

2. Ports of caliban_dsk
=======================

The ports of the block are listed in Table 1. A port's clock is the clock
that launches or captures it.

.. table:: Table 1. Ports of caliban_dsk

   ======================  ===  =====  ===========  =============  ========================================
   port                    dir  width  clock        edge           use
   ======================  ===  =====  ===========  =============  ========================================
   ``clk``                 in   1                   south, centre  core clock, 1.41 GHz
   ``rst_n``               in   1      ``clk``      south, centre  core reset, active low
   ``member_data``         in   2048   ``clk``      south          member m in bits 256m+255 to 256m
   ``member_valid``        in   8      ``clk``      south          word strobe of member m in bit m
   ``member_frame_start``  in   8      ``clk``      south          first word of a frame
   ``member_marker``       in   8      ``clk``      south          first word of a multiframe (marker word)
   ``slice_data``          out  2048   ``clk``      north          slice s in bits 128s+127 to 128s
   ``slice_valid``         out  1      ``clk``      north          qualifies ``slice_data`` and the flags
   ``slice_frame_start``   out  1      ``clk``      north          common frame start
   ``slice_marker``        out  1      ``clk``      north          common multiframe start
   ``slice_enable``        out  16     ``clk``      north          slices carried by the current group
   ``cfg_clk``             in   1                   west           configuration clock, 400 MHz
   ``cfg_rst_n``           in   1      ``cfg_clk``  west           configuration reset, active low
   ``cfg_in_data``         in   32     ``cfg_clk``  west           ring word, upstream
   ``cfg_in_valid``        in   1      ``cfg_clk``  west           qualifies ``cfg_in_data``
   ``cfg_in_start``        in   1      ``cfg_clk``  west           first word of a packet
   ``cfg_out_data``        out  32     ``cfg_clk``  west           ring word, downstream
   ``cfg_out_valid``       out  1      ``cfg_clk``  west           qualifies ``cfg_out_data``
   ``cfg_out_start``       out  1      ``cfg_clk``  west           first word of a packet
   ``scan_en``             in   1                   west           scan shift enable
   ``test_mode``           in   1                   west           test mode, bypasses the synchronizers
   ``scan_in``             in   16                  west           scan chain inputs
   ``scan_out``            out  16                  west           scan chain outputs
   ======================  ===  =====  ===========  =============  ========================================

Member m's pins lie on the south edge under partition m, in member order from
west to east. The slice pins lie on the north edge over the central logic, in
slice order from west to east.

2.1 Member words
----------------

A member word is qualified by its bit of ``member_valid``.
``member_frame_start`` and ``member_marker`` are read only with a valid word.
A member may leave any cycle empty, and sends at most 15 words in any 16
consecutive cycles. Words are frame-aligned, so the first word of every frame
carries ``member_frame_start``. The first word of a multiframe carries both
``member_frame_start`` and ``member_marker`` and is called the marker word.
Its low 32 bits carry the fields of Table 2. The remaining bits of the marker
word are payload and are carried through.

.. table:: Table 2. Fields of the marker word

   =====  ===========  ===================================================================================
   bits   field        meaning
   =====  ===========  ===================================================================================
   15:0   group ID     identifies the group; compared with ``GROUP_ID``
   23:16  instance ID  identifies the member in the group; compared with the member's expected instance ID
   31:24  MFN          multiframe number, one more than in the previous multiframe, modulo 256
   =====  ===========  ===================================================================================

A multiframe holds ``MULTIFRAME_FRAMES`` frames of ``FRAME_WORDS`` words. It
must hold at least 512 words, and it must be longer than the largest skew
between members plus 64 words, so that a marker's MFN names one multiframe
across the whole group. Every member that the block carries arrives within
one window of 397 words (300 ns) of every other, also members that are in the
group at different times.

2.2 Slice outputs
-----------------

When ``slice_valid`` is high, logical position p (p = 0 to 7) carries the word
of the member that the applied map assigns to p, in ``slice_data`` bits 256p+255
to 256p, which are slices 2p (low half) and 2p+1 (high half). Bits of positions
that the group does not use are zero. ``slice_enable`` has bits 2p and 2p+1 set
for each position in use. ``slice_valid`` is the valid of position 0's word
while position 0 is in use. ``slice_frame_start`` and ``slice_marker`` give the
position of the word of position 0 in its frame and multiframe, and hold for
every position, since all members are released on a common multiframe. When
``slice_valid`` is low, ``slice_data`` and the flags are zero.

The output carries one word per position and cycle, at the rate of the
slowest member. Across a resize, each remaining member's words appear once
and in order. ``slice_enable`` and the map change on the first word of the
multiframe that the resize names, together with the data.

3. Ports of deskew_lane
=======================

The partition ``deskew_lane`` has no parameters. Its ports are listed in
Table 3. Every input is captured by a flop next to its pin, and every output
is driven by a flop, so that no path between the levels holds logic.

.. table:: Table 3. Ports of deskew_lane

   =====================  ===  =====  =============  =========================================================
   port                   dir  width  edge           use
   =====================  ===  =====  =============  =========================================================
   ``clk``                in   1      north, centre  core clock
   ``rst_n``              in   1      north, centre  synchronous reset from the top, active low
   ``in_data``            in   256    south          member word
   ``in_valid``           in   1      south          word strobe
   ``in_frame_start``     in   1      south          first word of a frame
   ``in_marker``          in   1      south          marker word
   ``out_data``           out  256    north          word toward the crossbar
   ``out_valid``          out  1      north          one word, loaded by a read strobe
   ``out_frame_start``    out  1      north          the word opens a frame
   ``out_marker``         out  1      north          the word opens a multiframe
   ``sts_word``           out  1      north, centre  a word was captured (pulse)
   ``sts_marker``         out  1      north, centre  the word was a good marker (pulse)
   ``sts_mfn``            out  8      north, centre  MFN of that marker, valid with ``sts_marker``
   ``sts_lock``           out  1      north, centre  marker lock (level)
   ``sts_id_error``       out  1      north, centre  a marker at its position had a wrong ID (pulse)
   ``sts_frame_error``    out  1      north, centre  ``in_frame_start`` was not where expected (pulse)
   ``sts_release_error``  out  1      north, centre  a release named a marker that is not in the store (pulse)
   ``ctl_strobe``         in   1      north, centre  common read strobe
   ``ctl_command``        in   2      north, centre  command, see Table 5
   ``ctl_mfn``            in   8      north, centre  MFN that the command names
   ``set_strobe``         in   1      north          settings write strobe
   ``set_address``        in   3      north          settings register, see Table 4
   ``set_data``           in   16     north          settings write data
   ``scan_en``            in   1      north          scan shift enable, test enable of the clock gates
   ``test_mode``          in   1      north          test mode, holds the SRAMs deselected
   ``scan_in``            in   4      north          scan chain inputs
   ``scan_out``           out  4      north          scan chain outputs
   =====================  ===  =====  =============  =========================================================

3.1 Status outputs
------------------

The ``sts_`` outputs are registered one cycle after the partition captures a
word at its pins, so that a word captured at edge c is reported at edge c+1.
``sts_word`` pulses once for every captured word of an enabled lane.
``sts_marker`` pulses with the ``sts_word`` of a marker word that the marker
lock accepts as good (at its expected position in presync or lock, with the
expected IDs and the next MFN), or that starts presync from hunt. ``sts_lock``
is high while the lane is locked. The error outputs pulse once for each event.

3.2 Settings write bus
----------------------

A settings write is one cycle with ``set_strobe`` high. The registers of the
partition are listed in Table 4. A write takes effect at the next edge. All
registers return to the value in the table at reset.

.. table:: Table 4. Settings registers of deskew_lane

   =======  =============================  ====  =====  ====================================================================
   address  register                       bits  reset  use
   =======  =============================  ====  =====  ====================================================================
   0        ``LANE_ENABLE``                0     0      marker lock and the store run; when 0 the lane is in hunt and silent
   1        ``LANE_GROUP_ID``              15:0  0      expected group ID
   2        ``LANE_INSTANCE_ID``           7:0   0      expected instance ID
   3        ``LANE_FRAME_WORDS``           11:0  2570   words per frame
   4        ``LANE_MULTIFRAME_FRAMES``     4:0   8      frames per multiframe, 1 to 16
   5        ``LANE_NEXT_GROUP_ID``         15:0  0      group ID from the switch marker on
   6        ``LANE_NEXT_INSTANCE_ID`` 7:0        0      instance ID from the switch marker on
   =======  =============================  ====  =====  ====================================================================

Address 7 is not used, and a write to it has no effect. A write of
``LANE_ENABLE`` with 0 stops the lane, clears its marker lock and its read
side. The frame sizes are written only while ``LANE_ENABLE`` is 0, and a
frame size of 0 is never written, since the top checks the settings first.
A write of an expected ID in the same cycle as an armed switch acts wins over
the switch.

3.3 Commands
------------

A command is one cycle with ``ctl_command`` other than 0. Table 5 lists the
commands. ``ctl_strobe`` is independent of the command and may come in the
same cycle.

.. table:: Table 5. Commands of deskew_lane

   ====  =======  ======================================================================================================================================================================
   code  command  action
   ====  =======  ======================================================================================================================================================================
   0     none
   1     release  if the last good marker in the store has MFN ``ctl_mfn``, start the read side at that marker word and prefetch; otherwise pulse ``sts_release_error`` and stay stopped
   2     stop     stop the read side and empty staging
   3     switch   at the expected position of multiframe ``ctl_mfn``, load the next IDs into the expected IDs before that marker is checked
   ====  =======  ======================================================================================================================================================================

A release is also called a prime when it starts an admitted member in a
running group. A release that comes while the read side runs restarts it, and
a failed release stops a running read side. A command captured at edge k acts
from edge k+1, and the first word is in staging by edge k+5, so the first
strobe after a release may be captured at k+5 or later. A switch that comes
while another is armed replaces it. A stop, or a write of 0 to
``LANE_ENABLE``, disarms a switch. In hunt, an armed switch acts on a marker
word that carries MFN N.

3.4 Read strobe
---------------

A strobe at edge s (``ctl_strobe`` captured in the partition's command
register) moves the next word of staging into the ``out_`` registers at edge
s+1 and sets ``out_valid`` for that cycle. ``out_data`` holds its last word
while ``out_valid`` is low, and the top masks it. Each partition has its own
``ctl_strobe``. The engine makes one common decision and sends it only to the
members in its readiness test, so that a primed member receives no strobe
before it joins. A strobe to a stopped lane is ignored. ``out_frame_start`` and
``out_marker`` are regenerated from the word's position counted from the
released marker. A strobe that finds staging empty is an error of the
pointer engine; an assertion in the partition fails on it.

4. Configuration packets
========================

4.1 Packet format
-----------------

The management ring carries packets of exactly two words on consecutive
cycles, a header with ``cfg_in_start`` high and a data word. Every request
carries a data word, so that the answer replaces the request word for word in
the same slot of the ring and every packet passes the block with a fixed
delay. The header is given in Table 6.

.. table:: Table 6. Packet header

   =====  =======  ===============================================================
   bits   field    meaning
   =====  =======  ===============================================================
   31:24  node     ring address of the addressed block
   23:20  command  1 read request, 2 write request, 9 read answer, 10 write answer
   19:16  status   0 in a request; the outcome in an answer (Table 7)
   15:0   address  register address (Table 8)
   =====  =======  ===============================================================

A packet whose node field equals the block's ring address (``NODE_ADDRESS``,
8'h2C) and whose command is 1 or 2, and whose header is followed in the next
cycle by a valid word without ``cfg_in_start``, is answered. The status field
of a request is not read. The block sets bit 3 of the command, writes the
status, and for a read puts the read data into the data word. A write answer
returns the request's data word unchanged. Every other packet, and every word
that does not belong to a complete packet, is forwarded unchanged. An answer
with a status other than ok carries 0 in its data word. Where several causes
apply, the status is the first of unmapped, read only, busy and core not
ready. A word leaves on ``cfg_out_*`` exactly 3 cycles of ``cfg_clk`` after it
arrived, whether it was forwarded or answered, so that the ring's spacing is
kept.

.. table:: Table 7. Answer status

   ====  ==============  =================================================================
   code  name            cause
   ====  ==============  =================================================================
   0     ok              done
   1     unmapped        no register at this address; nothing written, data 0
   2     busy            a bank write or commit while a commit is pending; nothing written
   3     core not ready  an access to core state, or a commit, while the core is in reset
   4     read only       a write to a read-only register; nothing written
   ====  ==============  =================================================================

4.2 Register map
----------------

The registers are listed in Table 8. Bank registers are held in the
``cfg_clk`` domain, read back from the bank at any time, and applied to the
core only by a commit. Mirror registers are copies of core state, refreshed
continuously by the status mirror (about every 6 cycles of ``cfg_clk``, and
at least once every 40), and answer with status 3 while the core is in
reset. The mirror is cleared while the core is not ready, so that no state
from before a core reset is read after it. Unused bits
read as 0 and are ignored on write.

.. table:: Table 8. Register map

   ==========  =====================  ===========  ====  ================  ===================================================================================================================================================
   address     register               kind         bits  reset             use
   ==========  =====================  ===========  ====  ================  ===================================================================================================================================================
   16'h0000    ``BLOCK_ID``           RO           31:0  32'h4453_4B01     identifies the block and its revision
   16'h0001    ``BLOCK_STATUS``       RO           1:0   0                 bit 0 core ready, bit 1 commit pending
   16'h0010    ``GROUP_ID``           bank         15:0  0                 expected group ID
   16'h0011    ``MEMBER_ENABLE``      bank         7:0   0                 members of the group
   16'h0012    ``FRAME_WORDS``        bank         11:0  2570              words per frame, 16 to 4095
   16'h0013    ``MULTIFRAME_FRAMES``  bank         4:0   8                 frames per multiframe, 1 to 16
   16'h0020+m  ``MEMBER_CONFIG_m``    bank         10:0  position m, ID m  bits 7:0 expected instance ID, bits 10:8 logical position; m = 0 to 7 for every value of ``MEMBERS``
   16'h0030    ``COMMIT``             WO                 none              a write of any value requests a commit; reads as 0
   16'h0031    ``COMMIT_STATUS``      RO           15:0  0                 bit 0 pending, bits 3:1 last result (Table 9), bits 15:8 results received, modulo 256, counting every result that bits 3:1 take, cancelled included
   16'h0040    ``GROUP_STATE``        mirror 23:0        0                 bits 1:0 state (0 idle, 1 running, 2 drop), bits 15:8 active members, bits 23:16 lock of each member
   16'h0041    ``DROP_COUNT``         mirror 15:0        0                 drops since reset, modulo 65536
   16'h0042    ``ID_ERROR_COUNT``     mirror 31:0        0                 4 bits per member (member m in bits 4m+3:4m), modulo 16
   16'h0043    ``LOCK_LOSS_COUNT``    mirror 31:0        0                 lock losses, 4 bits per member, modulo 16; a lane that a commit disables, also for new frame sizes, is not counted
   16'h0044    ``FRAME_ERROR_COUNT``  mirror 31:0        0                 frame errors, 4 bits per member, modulo 16
   16'h0045    ``SLICE_ENABLE``       mirror 15:0        0                 ``slice_enable`` as applied
   16'h0046    ``POSITION_MAP``       mirror 23:0        0                 3 bits per position: bits 3p+2:3p give the member at position p; positions that the group does not use read 0
   ==========  =====================  ===========  ====  ================  ===================================================================================================================================================

The counters in the mirror registers wrap and are never cleared except by a
core reset, so software takes differences between two reads.

4.3 Commit
----------

A write to ``COMMIT`` asks the core to apply the bank. The bank is then held:
``COMMIT_STATUS`` bit 0 is set, and every write to a bank register or to
``COMMIT`` is answered busy and has no effect until the core has answered.
The core copies the bank when it accepts the request, checks it, applies it
and answers with one of the results of Table 9, which ``COMMIT_STATUS`` bits
3:1 then hold. The core accepts the request at most 3 cycles of ``clk`` after
the answer to the ``COMMIT`` write leaves the block.

An idle commit ends in ``COMMIT_STATUS`` at most 28 cycles of ``cfg_clk``
after the answer to the ``COMMIT`` write (8 x ``MEMBERS`` + 12 cycles of
``clk`` and 6 of ``cfg_clk``). A commit in a running group ends at most 24
cycles of ``cfg_clk`` after the first word of multiframe N leaves
``slice_data`` (8 x ``MEMBERS`` - 1 cycles of ``clk`` and 6 of ``cfg_clk``).
Before that, it waits for the admitted members to lock and for multiframe N
(specification Section 5.3).

.. table:: Table 9. Commit results

   ====  =============  ========================================================================================================================================================================
   code  result         meaning
   ====  =============  ========================================================================================================================================================================
   0     none           no commit has ended since reset of the configuration domain
   1     applied        the settings are in force
   2     invalid        rejected, nothing changed (Section 4.4)
   3     cancelled      the core was reset while the commit was pending
   4     admit timeout  an admitted member did not lock within five markers of the group, or lost lock or missed a marker before it joined; the group keeps its members and positions (Table 10)
   5     refused        frame sizes may change only while no group runs; nothing changed
   ====  =============  ========================================================================================================================================================================

The result and the mirror cross on separate handshakes, so ``COMMIT_STATUS``
can show a result before the mirror shows the state that the commit produced.
A mirror register holds the core state as sampled when the last completed
mirror cycle began. The lock bits of ``GROUP_STATE`` lag the most. A commit
that disables a member (a retirement, or a commit that leaves the member out
of an idle group) clears its lock only after the write has passed the settings
bus, the partition and the status transport, a few cycles of ``clk`` after the
core has sent the result. The first reads after the result can then still show
that member locked. A mirror cycle that begins after ``COMMIT_STATUS`` shows
the result samples the state that the commit produced, so every mirror
register is fresh from the second refresh after the result. That is at most
two refresh periods (80 cycles of ``cfg_clk``) after the read of
``COMMIT_STATUS`` that saw the result.

4.4 Valid settings
------------------

A bank is valid when the active members (bits of ``MEMBER_ENABLE`` below
``MEMBERS``) number 0 or 5 to 8, their logical positions are exactly 0 to n-1
in some order for n active members, ``FRAME_WORDS`` is at least 16,
``MULTIFRAME_FRAMES`` is 1 to 16, and the multiframe holds at least 512 words.
Instance IDs need not be distinct. An enable bit at or above ``MEMBERS`` makes
the bank invalid. An invalid bank is answered invalid, before the frame sizes
are checked.

4.5 Requests that meet
----------------------

Table 10 gives the outcome wherever two requests meet on one address or
resource.

.. table:: Table 10. Requests that meet

   ==================================================================  ==================================================================================================================================================================================================================================================================================================================
   case                                                                outcome
   ==================================================================  ==================================================================================================================================================================================================================================================================================================================
   commit while a commit is pending                                    answered busy; the pending commit goes on
   bank write while a commit is pending                                answered busy; the bank keeps the value that is being applied
   bank read while a commit is pending                                 answered ok with the held value
   read of a mirror register during a commit                           answered ok with one sample of the core state, taken before, during or after the commit (Section 4.3); the bits of one register come from one sample
   commit in a running group                                           applied at the multiframe N that the engine names, which no register reports (Section 5.3 of the specification)
   commit in an idle group, or during a drop                           applied at once; the engine then hunts for a common marker
   commit accepted in the cycle of a release of its group              taken as a commit in a running group, or in an idle one; the order is free
   drop while a commit waits for its multiframe                        the group goes idle and the pending settings are applied at once, result applied
   admitted member that does not lock                                  result admit timeout after five markers of the group; the running group is unchanged
   admitted member that loses lock or misses a marker before it joins  result admit timeout; the admitted members are disabled again; the group keeps its members, positions, map and ``slice_enable``; members that the switch for N has reached take their next IDs at their marker N
   drop in the cycle in which an admission ends                        result admit timeout; the group goes idle with the settings that it had
   commit with enable 0 in a running group                             the group stops at once and goes idle, result applied
   core reset (``rst_n``) while a commit is pending                    result cancelled; the bank is released; the core starts from reset values
   core reset while no commit is pending                               mirror registers and commits answer core not ready until the core reports ready
   configuration reset (``cfg_rst_n``) while a commit is pending       the handshake completes and the core applies the commit; the bank keeps its values until the core has answered, then takes reset values; bank writes and commits are answered busy until then; ``COMMIT_STATUS`` bit 0 and ``BLOCK_STATUS`` bit 1 stay set until the core has answered; the result is not recorded
   configuration reset while no commit is pending                      the bank, ``COMMIT_STATUS`` and the mirror take reset values
   two ring packets back to back                                       each is answered or forwarded in its own slot, with no idle cycle needed between them
   ==================================================================  ==================================================================================================================================================================================================================================================================================================================

5. Resets
=========

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is synchronized in its own domain and acts synchronously, a fixed number
of cycles after its pin falls, so its clock must run during reset. Table 11
gives what each reset does alone and its minimum length.

.. table:: Table 11. Resets

   =============  ===================  ======================================================================================================================================================================================================================================================================================================================================
   reset          minimum length       effect alone
   =============  ===================  ======================================================================================================================================================================================================================================================================================================================================
   ``rst_n``      32 cycles of clk     every core register takes its reset value, including the partitions; slice outputs go invalid; member words are not captured; the configuration domain sees core not ready within 4 cycles of ``cfg_clk`` after the core's reset takes effect and cancels a pending commit; the core reports ready at the edge at which its reset ends
   ``cfg_rst_n``  8 cycles of cfg_clk  the ring interface, ``COMMIT_STATUS`` and the mirror take reset values; ring words that arrive during reset are dropped and ``cfg_out_valid`` is low; the bank and the commit handshake follow Table 10; the core and its group run on unchanged
   =============  ===================  ======================================================================================================================================================================================================================================================================================================================================

The core's reset takes effect at every register of the top and of every
partition in the same cycle, 6 cycles of ``clk`` after ``rst_n`` is sampled
low, and ends in the same way. No port accepts a transfer while the logic
behind it is in reset: member words are ignored and ring words are dropped.
The first member word captured after reset is the one sampled 6 cycles after
``rst_n`` is sampled high, and the first ring word accepted after
``cfg_rst_n`` rises is the one sampled 3 cycles after ``cfg_rst_n`` is sampled
high. The core accepts a commit request only after it has seen the request
low since its own reset.

In ``test_mode`` with ``scan_en`` low, both synchronizers are bypassed, and
the resets reach the registers through the reset pipelines alone, 4 edges
after the pin for ``rst_n`` and 1 edge after it for ``cfg_rst_n``.
