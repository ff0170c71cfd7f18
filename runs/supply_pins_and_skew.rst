..
   ==========================================================================
   supply_pins_and_skew.rst   Top IR drop, V4 spacing, slew and skew
   ==========================================================================

==================================================
Top IR drop, V4 spacing, one slew and late gates
==================================================

1. Starting point
=================

The whole sign-off run of the top on ``top_route_14`` failed DRC (121 V4
spacing markers at the partitions' north pins) and left IR drop (14.9% on
VDD, 15.4% on VSS) and the slew of one net (1.061 ns against 0.32 ns) open.
The runs below are rows ``lane_route_6`` and ``top_route_17`` to
``top_route_21`` of runs/runs.csv.

2. IR drop at the partitions
============================

The current file of the analysis showed where the partition's 38 mW enter
the top's grid. Each of the 16 VDD straps of a partition took about 3.3 mA
at the partition's middle (x 806.328 um for member 4), and carried it 2.3 um
along the one-track M6 strap to the nearest M7 cut:

.. code-block:: text

   M6,804.0480,55.0560,M6,806.3280,55.0560,2.243e-03
   M6,806.3280,55.0560,M6,809.1680,55.0560,1.901e-03
   M6,804.0480,55.0560,M7,804.0480,54.8360,1.903e-03

The partition's supply pins are now 0.4 um pieces of its M6 straps, every
2.56 um, and the top places its M7 straps over each partition on the track
nearest each row of pins. The partition's own analysis then counts the M6
between the pins (0.59% before, 0.90% now, limit 1%), and the top's
analysis spreads the partition's current over its via points.

3. The top's own cells
======================

With the partitions' node mended, the top's own cells remained: VDD 2.75% in
the north rows of the centre and VSS 5.26% in the south strip. The drop lay
on the one-track M7 straps up to M8 and along M9 to the bumps. M8 pairs now
stand every 5.04 um at 1.44 um (1.6 um left only 0.9 um between straps, and
the router's check asked for 1 um, 63 markers), and M9 pairs every 10.08 um.
That left the south strip's M7 straps over the partitions ending under the
first VSS strap on M8 without a cut, and the west end of the strip dropped
17.7% on VSS. Running those straps 10.08 um over the partitions changed the
placement, and the routed database of that run had 100 nets touching other
nets' metal, which stopped extraction. Cuts where an M7 strap ends under an
M8 strap of its net (7,176) mended it with the placement and routing
unchanged.

4. V4 spacing
=============

The markers lay under the partitions' north pins, where the top's router
landed M4 to M5 vias beside the partitions' own V4 cuts. Every partition pin
is on M5, so the abstract now covers M1 to M4 to the edge and keeps the
0.3 um edge band open on M5 only. Cut obstructions in the band were tried
first: the router then placed its V5 cuts onto the partition's own V5 cuts
at the south pins (87 cut shorts).

5. Slew of one test-mode net
============================

The net is the inverted ``test_mode``. The flow holds ``test_mode`` at 0, so
the net got no wire estimate (0 fF) and design repair passed it by. With
``test_mode`` free for the estimate and the last design repair after
placement, the net is buffered and the flow's check of the routed top finds
no slew violation.

6. Skew across the hierarchy
============================

After these changes the flat skew read 138.1 ps at SS. The latest registers
were the eight of member 5's status stage 1, 25 ps behind the rest, behind
two leaf buffers, the buffer that takes the gate off a tree net and the
gate. A gated group that is clocked more than 10 ps after the latest top
register without a gate now has that buffer driven from one level higher.
The second ECO round's hold buffer then lengthened one slice output path
to -0.8 ps, which a third round mends.

7. Results
==========

The table compares the runs (flow figures at SS on extracted wires, sign-off
IR drop, flat figures from ``make flat-timing``).

.. table:: Table 1. Before and after

   ================================  ===============  ===============
   figure                            top_route_14     top_route_21
   ================================  ===============  ===============
   setup / hold, flow final          +5.4 / +19.4 ps  +5.6 / +19.8 ps
   router violations                 0                0
   IR drop VDD / VSS, top            14.9% / 15.4%    1.69% / 1.85%
   IR drop, partition                0.59%            0.90%
   DRC of the merged GDS             121 markers      pass
   worst slew, SS                    1.061 ns         in limit
   flat skew SS / FF                 111.3 / 62.1 ps  108.2 / 63.7 ps
   flat setup / hold, SS             +7.3 / +28.8 ps  +6.2 / +27.8 ps
   clock-layer strays, top           8 on 1 net       35 on 4 nets
   ================================  ===============  ===============

The sign-off figures come from the whole sign-off run on ``top_route_21``,
whose main figures are in runs/signoff.csv. On ``top_route_20``, the same
grid without the late-gate change, the drop was 1.62% on VDD and 1.83% on
VSS.

8. Sign-off
===========

The partition's whole run ended SIGNOFF PASS. The top's first whole run on
``top_route_21`` passed 28 checks and failed ``levels``, which found no run
of the partition in its own folder, since that run had been written
elsewhere. After the partition's run in its own folder, the top's second
whole run passed. Lines of its output:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 628 s
   PASS  slack        36 of 36 items passed, 629 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  routing      6 of 6 items passed, 1975 s
   PASS  mutants      2 of 2 items passed, 2492 s
   PASS  drc          3 of 3 items passed, 3530 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS caliban_dsk: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The deck ran on 446 of the die's 2,227 windows, as the sign-off command
draws them.

9. Left open
============

Global routing of the top still ends with about 1,400 tracks of overflow in
the north rows of the centre, which detailed routing clears without a
violation. The clock-layer rule still misses where the router steps a tree
wire from one M6 track to the next through M5 and M4 (35 shapes on 4 nets).
