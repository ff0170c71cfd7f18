..
   ==========================================================================
   integration.rst        Placing Caliban-DSK in its chip slot
   ==========================================================================

=======================
Caliban-DSK integration
=======================

1. Design
=========

Caliban-DSK is the resize deskew store of the 1.6 Tb/s OTN line chip. It
takes the eight 200G FlexO members from the FEC decoder row, aligns them on
a common multiframe and hands the ODUC16 signal to the framer as sixteen
100G slices on one 2,048-bit bus. It is delivered as one hardened block,
``caliban_dsk``, which holds eight placed copies of the partition
``deskew_lane``. The block fills the slot between the FEC decoder row to the
south and the framer to the north. The member inputs enter on the south edge
under their partitions, the slice outputs leave on the north edge over the
centre, and the management ring and the test pins are on the west edge.

Ports, packets and registers are given in the Caliban-DSK interface
document, and the floorplan is derived in the Caliban-DSK flow notes. The
figures below come from the release build, a ``make signoff`` of commit
``5c9702e`` from a clean checkout with the release bars applied
(``SIGNOFF_OPTIONS=--release``). It synthesizes and lays out both levels,
signs off the partition and then the top, and collects the hand-off views.
Its RTL is that of the freeze (``18122d6``) with one later change to the
pointer engine (commit ``53b3872``): the count of a member admitted by a
commit is judged while the switch flag is set, and its over flag holds until
the member's next release or prime, so an admission that leads the group by
more than the store holds drops the group before the switch strobe
(specification, Sections 5.1 and 5.2). Each figure names the run that
produced it, and the runs are those of Table 1.

.. table:: Table 1. Runs that give the figures

   =======================================  ===============================================================================================  =======================================================
   run                                      content                                                                                          result
   =======================================  ===============================================================================================  =======================================================
   flow of the release build, partition     layout flow of ``deskew_lane`` to routed DEF, GDS and views                                      setup +116.7 ps, hold +11.6 ps, 0 router violations
   flow of the release build, top           layout flow of ``caliban_dsk`` with three ECO rounds, to routed DEF, GDS and views               setup +2.4 ps, hold +19.4 ps, 0 router violations
   release build, sign-off ``deskew_lane``  whole sign-off run of the partition with the release bars                                        SIGNOFF PASS, 29 checks passed
   release build, sign-off ``caliban_dsk``  whole sign-off run of the top with the release bars                                              first run FAIL on the record only; second PASS, 31 passed
   release build, ``flat-timing``           both routed levels linked as one, with both levels' parasitics                                   pass at SS and FF
   release build, ``check-models``          the top's SS and FF Liberty models against the routed top                                        pass, 12,626 arcs at each corner, 0 misses
   release build, ``check-rules``           reserved tracks, padding and clock layers on both final DEFs, reserved tracks in both abstracts  partition 6 of 6 and top 9 of 9 passed
   release build, ``check-scan``            scan shift through every chain of the routed netlists                                            4 of 4 and 16 of 16 chains
   release build, ``check-reset-x``         control outputs known after reset, synthesized and stitched netlists                             pass at both levels
   =======================================  ===============================================================================================  =======================================================

The flow results are the final stage summaries of each level, and the own
checks are those that the release build ran after both sign-off runs. The
top's sign-off failed one check, the record, which compares each figure with
the one that the sign-off record holds for the top. The top's cell area of
9,854.0 um2 lies outside the tolerance of 186 um2 around the 9,324.7 um2
recorded there. Every other check of both levels passed. After a run of
its own wrote the build's figures into the record (commit ``0e6c0dc``), a
second release run of the top on the same build gave SIGNOFF PASS.

One ``make signoff`` of commit ``fb88899``, from a clean checkout with an
empty build folder and the release bars applied, then built the same
layout again, at the same pinned thread count, and gave SIGNOFF PASS for
both levels in that one run, with every own check passing and every
figure equal to the release build's (runs/one_build.rst). The figures below
therefore hold for both builds of release 1.0.

Release 1.1, one ``make signoff`` of commit ``125d9ab`` from a clean
checkout with the release bars applied (runs/one_build_m3_grid.rst),
changes the top's layout only. The top's own cells take their supply from
M3 straps with M5 straps over them, a pair every 5.4 um in the strips and
channels and every 2.7 um in the centre, in place of the M5 straps alone of
Table 9. The first word stage of each partition stands in eight rows over
the partition's pins, the top is placed at a density of 0.45, and the ECO
stage moves a clock gate whose registers come late beside the buffer that
it drives. The outline, pins, M6 to M9 grid, bumps, reserved tracks, modes,
budgets and the partition are unchanged. The hand-off views of release 1.1
are those of that build. The figures of the top's layout that differ in
release 1.1 are given in Table 1a, and replace those of the tables and
sections named in it. The other figures of this document follow from the
floorplan, the grid above M6, the partition, the RTL and the constraints,
which release 1.1 leaves as they were, and were not read again. The figures
of Table 1a come from the sign-off reports of that build (power,
drop, clocks, and the worst path of each port group in the timing reports
of each corner), its flat timing check, its model check, the SS model of
its hand-off views and its placement log. In release
1.1 the timing reports list the worst paths of every group, so the member
inputs at SS and their hold slack are given there too.

.. table:: Table 1a. Figures of release 1.1 that differ from release 1.0

   ===============================================================  ========================  ========================  =============================================
   figure                                                           release 1.0               release 1.1               table of release 1.0
   ===============================================================  ========================  ========================  =============================================
   top's own placed cells                                           74,959                    73,308                    Table 2
   top, global-route overflow where detailed routing starts         1,517 tracks              190 tracks                none
   top's static drop, VDD                                           1.43% (9.99 mV)           1.43% (10 mV)             Table 11
   top's static drop, VSS                                           1.92% (13.4 mV)           1.72% (12.0 mV)           Table 11
   worst place of the top's VDD drop                                (646.569, 162.540)        (649.998, 155.520)        Table 11
   worst place of the top's VSS drop                                (101.655, 1.890)          (105.705, 3.510)          Table 11
   both levels, VDD and VSS                                         2.33%, 2.79%              2.33%, 2.60%              Table 11
   block, total power at TT                                         367.9 mW                  367.8 mW                  Table 12
   top's own cells                                                  64.1 mW                   64.0 mW                   Table 12
   ``clk`` insertion delay, SS and FF                               563.4 to 664.2 ps,        577.4 to 689.7 ps,        Table 14
                                                                    340.7 to 395.8 ps         346.5 to 416.5 ps
   skew across the hierarchy, SS and FF (limit 120 ps)              100.7 ps, 55.1 ps         112.3 ps, 70.0 ps         Table 14
   ``clk`` mean arrival, SS / TT / FF                               597.0 / 446.3 / 359.8 ps  627.7 / 471.3 / 381.8 ps  Table 14
   ``clk`` port register farthest from the mean, SS / TT / FF       23.5 / 17.2 / 14.2 ps     26.1 / 20.9 / 17.3 ps     Table 14
   worst clock-pin slew at TT (limit 60 ps)                         37.1 ps                   37.9 ps                   Table 14
   ``cfg_clk`` mean arrival, SS / TT / FF                           511.3 / 386.6 / 313.9 ps  476.0 / 359.9 / 292.3 ps  Table 15
   ``cfg_clk`` port register farthest from the mean, SS / TT / FF   4.5 / 4.6 / 4.8 ps        22.1 / 15.9 / 13.7 ps     Table 15
   ``member_*`` setup slack, SS / TT / FF                           not measured / +138.8 /   +86.6 / +181.9 / +230.5   Table 17
                                                                    +201.5
   ``member_*`` hold slack, SS / TT / FF                            not measured              +62.0 / +32.4 / +17.0     Table 17
   ``slice_*`` setup slack, SS / TT / FF                            +137.4 / +205.2 / +241.6  +95.1 / +172.9 / +217.5   Table 17
   ``slice_*`` hold slack, SS / TT / FF                             +99.4 / +67.0 / +48.0     +106.7 / +74.2 / +55.0    Table 17
   ``cfg_in_*`` setup slack, SS / TT / FF                           +633.2 / +804.4 / +893.1  +584.3 / +777.1 / +881.4  Table 17
   ``cfg_out_*`` setup slack, SS / TT / FF                          +612.3 / +783.0 / +879.5  +419.0 / +665.0 / +804.2  Table 17
   ``rst_n`` setup slack, SS / TT / FF                              not measured / +635.2 /   +613.6 / +642.7 / +658.4  Table 17
                                                                    +653.9
   ``cfg_rst_n`` setup slack, SS / TT / FF                          +478.5 / +547.5 / +583.2  +498.3 / +565.2 / +601.6  Table 17
   shift mode, worst setup at SS                                    +4,471.5 ps               +4,486.2 ps               Table 17
   top, all paths, setup (SS) and hold (FF)                         +5.1 ps, +17.2 ps         +2.0 ps, +17.0 ps         Table 18
   both levels flat, SS, setup and hold                             +2.4 ps, +26.8 ps         +6.0 ps, +27.8 ps         Table 18
   both levels flat, FF, setup and hold                             +204.6 ps, +11.6 ps       +203.2 ps, +7.8 ps        Table 18
   largest model difference at SS and FF                            0.94 ps, 0.96 ps          0.84 ps, 1.07 ps          Section 2.4
   ``member_data`` input capacitance at SS                          0.60 to 1.09 fF           0.60 to 1.16 fF           Table 8
   ``member_valid``, ``member_frame_start``, ``member_marker``      0.63 to 0.96 fF           0.67 to 1.02 fF           Table 8
   ``clk``, ``rst_n`` input capacitance at SS                       1.32 fF, 0.73 fF          2.00 fF, 0.68 fF          Table 8
   ``cfg_clk``, ``cfg_rst_n`` input capacitance at SS               4.65 fF, 0.82 fF          3.37 fF, 0.73 fF          Table 8
   ``cfg_in_data`` input capacitance at SS                          0.70 to 10.96 fF          0.76 to 10.95 fF          Table 8
   ``cfg_in_start``, ``cfg_in_valid`` input capacitance at SS       1.91 fF, 2.50 fF          9.70 fF, 7.16 fF          Table 8
   ``scan_en``, ``test_mode`` input capacitance at SS               1.08 fF, 6.45 fF          1.00 fF, 7.85 fF          Table 8
   ``scan_in`` input capacitance at SS                              0.72 to 0.75 fF           0.69 to 0.73 fF           Table 8
   scan chain 4, top flops and length                               560, 3,145, inverted      561, 3,146, not inverted  Table 20
   scan chain 5, top flops and length                               683, 3,268, not inverted  682, 3,267, inverted      Table 20
   scan chain 6, top flops and length                               718, 3,303, inverted      717, 3,302, not inverted  Table 20
   scan chain 13, length                                            799, inverted             800, not inverted         Table 20
   ===============================================================  ========================  ========================  =============================================

2. Outline and placement
========================

2.1 Outline
-----------

The outline of each level is given in Table 2. Both levels were built at the
outline goals that the sign-off limits lock.

.. table:: Table 2. Outline

   ============  ======================  =======================  =======================================
   quantity      ``deskew_lane``         ``caliban_dsk``          run
   ============  ======================  =======================  =======================================
   outline goal  132.624 x 91.008 um     1,307.232 x 163.392 um   sign-off limits
   die           132.624 x 91.008 um     1,307.232 x 163.392 um   flow of the release build
   die area      12,069.8 um2            213,591.3 um2            release build, sign-off of each level
   core          130.464 x 89.640 um     1,305.072 x 162.000 um   release build, sign-off of each level
   core origin   (1.080, 0.810) um       (1.080, 0.810) um        flow of the release build
   rows          0.27 um, site 0.054 um  0.27 um, site 0.054 um   flow of the release build
   placed cells  9,621                   74,959 of the top's own  release build, sign-off of each level
   utilization   61.5% (goal 62%)        no goal                  release build, sign-off ``deskew_lane``
   ============  ======================  =======================  =======================================

The origin of the block is the south-west corner of its die, and every
coordinate in this document is in um from it, x to the east and y to the
north. The views describe the block in orientation N (R0). In that
orientation the member order and the slice order both run from west to east,
and no other orientation was checked.

2.2 Slot edges
--------------

Table 3 gives what lies on each edge of the slot.

.. table:: Table 3. Slot edges

   ========  ================  ============================  ================================================================================
   edge      coordinate        neighbour                     contents
   ========  ================  ============================  ================================================================================
   south     y = 0             FEC decoder row               member inputs under their partitions, ``clk`` and ``rst_n`` at the middle, on M5
   north     y = 163.392 um    framer                        slice outputs, flags and enables over the centre, on M5
   west      x = 0             management ring, scan access  ring ports, ``cfg_clk``, ``cfg_rst_n``, scan and test pins, on M4
   east      x = 1,307.232 um  none                          no signal pin
   top face  over the die      bumps                         VDD and VSS straps on M9, the supply pins
   ========  ================  ============================  ================================================================================

2.3 Partitions
--------------

The partitions stand in one row 5.184 um above the south edge, four on each
side of a centre 172.8 um wide, with channels of 10.8 um between them.
Table 4 gives the place of each partition, read from the final DEF of the
flow of the release build.

.. table:: Table 4. Partitions in the top

   ========  ====================  ============  ========  ===========
   member m  instance              origin X_m    origin y  orientation
   ========  ====================  ============  ========  ===========
   0         ``g_lane[0].u_lane``  4.320 um      5.184 um  N
   1         ``g_lane[1].u_lane``  147.744 um    5.184 um  N
   2         ``g_lane[2].u_lane``  291.168 um    5.184 um  N
   3         ``g_lane[3].u_lane``  434.592 um    5.184 um  N
   4         ``g_lane[4].u_lane``  740.016 um    5.184 um  N
   5         ``g_lane[5].u_lane``  883.440 um    5.184 um  N
   6         ``g_lane[6].u_lane``  1,026.864 um  5.184 um  N
   7         ``g_lane[7].u_lane``  1,170.288 um  5.184 um  N
   ========  ====================  ============  ========  ===========

The centre spans x = 567.216 to 740.016 um. The south strip spans y = 0 to
5.184 um and holds the member port buffers, the partition row spans
y = 5.184 to 96.192 um, and the north strip with the transport registers
spans y = 96.192 to 163.392 um.

2.4 Views
---------

The hand-off views of each level are the GDS, the LEF abstract, the Liberty
model at SS, TT and FF, the routed netlist, the SPEF, the SDC of each mode
and the rule report of the final DEF, all from the release build. The kit
has one set of extraction rules, so the one SPEF of each level serves all
three corners. ``make handoff`` collects them for both levels in one folder
with a manifest (``manifest.toml``). The manifest lists every file with its
kind, corners, size and SHA-256, and gives the commit of the build, whether
its worktree was clean, the verdict line of each level's rule report, and
each level's last sign-off verdict with whether every file that the sign-off
read is still unchanged. A rule miss is handed off as reported. In the
release build the manifest gives the partition's verdict as PASS (release)
and, after the second run of the top, the top's as PASS (release), and
every file that either sign-off read is unchanged.

Both abstracts leave every reserved track of Section 5 open. The wire-wide
markers that keep each level's own router off those tracks stand in the
level's floorplan only and are left out of its abstract, since the chip's
router must route there. The top's abstract covers M1 to M8 over the whole
die, the partitions included, except for bands of 0.048 um on each side of
the centre of every reserved M6 track of the partition row and of every
reserved M7 track, which run from edge to edge, and a band of 0.3 um along
the edge on M4 and M5, where the pins are. Its M9 supply pins stay as drawn.
The partition's abstract keeps its M6 shapes and the edge band of M5 as
drawn, and covers the rest of M5 and all of M1 to M4. The rule check reads
each abstract and found no shape on a reserved track: 0 of the 285 reserved
M6 tracks blocked in the partition's abstract, and 0 of 285 on M6 and 0 of
5,107 on M7 in the top's (release build, ``check-rules``).

The top's SS and FF Liberty models were compared with the routed top, timed
with its own parasitics and the partition's model of the same corner
(release build, ``check-models``). The check takes setup and hold at the
member and configuration inputs and clock to output at the slice and
configuration outputs, and passes an arc whose model value lies within 2% or
2 ps of the layout's. Every one of the 12,626 arcs passed at each corner.
The largest difference was 0.94 ps at SS (slice outputs) and 0.96 ps at FF
(configuration outputs). The TT model was not checked.

3. Pins
=======

3.1 Signal pins
---------------

Every signal pin is a rectangle at the die edge. A pin on M5 is 0.024 um
wide and reaches 0.084 um into the die, and a pin on M4 is 0.024 um high and
reaches 0.084 um in. Pin centres lie on the routing tracks of their layer,
which start at 0.012 um with a pitch of 0.048 um on both M4 and M5. Table 5
gives the pin map by edge, read from the PINS section of the final DEF of
the flow of the release build. X_m is the origin of partition m (Table 4),
and each member pin lies straight under the partition pin that it feeds.

.. table:: Table 5. Pin map

   =========================================  =====  =====  ==========================  ========  ==========================
   pins                                       edge   layer  centre (um)                 pitch     order
   =========================================  =====  =====  ==========================  ========  ==========================
   ``member_data[256m+b]``, b = 0 to 127      south  M5     x = X_m + 19.932 + 0.192 b  0.192 um  bit order, west to east
   ``member_valid[m]``                        south  M5     x = X_m + 44.508            0.192 um  after bit 127 of member m
   ``member_frame_start[m]``                  south  M5     x = X_m + 44.700
   ``member_marker[m]``                       south  M5     x = X_m + 44.892
   ``member_data[256m+128+b]``, b = 0 to 127  south  M5     x = X_m + 86.220 + 0.192 b  0.192 um  bit order, west to east
   ``clk``                                    south  M5     x = 652.620                           middle of the edge
   ``rst_n``                                  south  M5     x = 654.588
   ``slice_data[i]``, i = 0 to 2047           north  M5     x = 603.036 + 0.048 i       0.048 um  slice order, west to east
   ``slice_valid``                            north  M5     x = 701.340                 0.048 um  after ``slice_data[2047]``
   ``slice_frame_start``                      north  M5     x = 701.388
   ``slice_marker``                           north  M5     x = 701.436
   ``slice_enable[j]``, j = 0 to 15           north  M5     x = 701.484 + 0.048 j       0.048 um  bit order, west to east
   west pin k, k = 0 to 103                   west   M4     y = 7.932 + 1.44 k          1.44 um   Table 6, south to north
   =========================================  =====  =====  ==========================  ========  ==========================

Member m's 259 pins take every fourth M5 track under its partition, in two
groups of 128 bits with the flags after the low group. The slice pins take
every M5 track over the centre, 99.168 um in all. Table 6 gives the order of
the 104 west pins.

.. table:: Table 6. West pins

   =========  ===========================================  ==================
   k          pins                                         y (um)
   =========  ===========================================  ==================
   0          ``cfg_clk``                                  7.932
   1          ``cfg_rst_n``                                9.372
   2 to 33    ``cfg_in_data[0]`` to ``cfg_in_data[31]``    10.812 to 55.452
   34, 35     ``cfg_in_start``, ``cfg_in_valid``           56.892, 58.332
   36 to 67   ``cfg_out_data[0]`` to ``cfg_out_data[31]``  59.772 to 104.412
   68, 69     ``cfg_out_start``, ``cfg_out_valid``         105.852, 107.292
   70, 71     ``scan_en``, ``test_mode``                   108.732, 110.172
   72 to 87   ``scan_in[0]`` to ``scan_in[15]``            111.612 to 133.212
   88 to 103  ``scan_out[0]`` to ``scan_out[15]``          134.652 to 156.252
   =========  ===========================================  ==================

3.2 Supply pins
---------------

The supply pins are the block's M9 straps. Table 7 gives them from the final
DEF of the flow of the release build.

.. table:: Table 7. Supply pins

   ===  =====  ======  ======  ==============================  ================
   net  layer  straps  width   x of strap k (um)               y span (um)
   ===  =====  ======  ======  ==============================  ================
   VDD  M9     129     1.6 um  5.156 + 10.08 k, k = 0 to 128   0.810 to 162.810
   VSS  M9     129     1.6 um  10.196 + 10.08 k, k = 0 to 128  0.810 to 162.810
   ===  =====  ======  ======  ==============================  ================

3.3 Pin loads
-------------

The sign-off timed every input as driven by a ``BUFx2_ASAP7_75t_L`` and
every output into 3.0 fF. Table 8 gives the capacitance of the inputs, read
from the SS Liberty model of the hand-off views of the release build. The
output drive is given by the same models.

.. table:: Table 8. Input pin capacitance at SS

   ===========================================================  ================  ===================================
   pins                                                         capacitance       run
   ===========================================================  ================  ===================================
   ``member_data``                                              0.60 to 1.09 fF   hand-off views of the release build
   ``member_valid``, ``member_frame_start``, ``member_marker``  0.63 to 0.96 fF   hand-off views of the release build
   ``clk``                                                      1.32 fF           hand-off views of the release build
   ``rst_n``                                                    0.73 fF           hand-off views of the release build
   ``cfg_clk``                                                  4.65 fF           hand-off views of the release build
   ``cfg_rst_n``                                                0.82 fF           hand-off views of the release build
   ``cfg_in_data``                                              0.70 to 10.96 fF  hand-off views of the release build
   ``cfg_in_start``, ``cfg_in_valid``                           1.91 and 2.50 fF  hand-off views of the release build
   ``scan_en``, ``test_mode``                                   1.08 and 6.45 fF  hand-off views of the release build
   ``scan_in``                                                  0.72 to 0.75 fF   hand-off views of the release build
   ===========================================================  ================  ===================================

4. Supply
=========

4.1 Grid
--------

The block is fed from bumps on its M9 mesh, and each partition is fed at its
M6 supply pins, where the top's M7 straps cross them. Table 9 gives the
grids of both levels, from their grid scripts and the final DEFs of the
flow of the release build. One-track straps are 0.032 um wide,
and track numbers count from track 0 of each level's own grid.

.. table:: Table 9. Power grid

   =========  =======  ==========  ===========  =====================  ================================================  ===============================
   level      layer    direction   width        pitch of a pair        positions                                         cuts at a crossing
   =========  =======  ==========  ===========  =====================  ================================================  ===============================
   top        M9       vertical    1.6 um       10.08 um               VDD x = 5.156, VSS x = 10.196, 129 each           35 onto M8 (7 by 5, 0.228 um)
   top        M8       horizontal  1.44 um      5.04 um                VDD y = 2.676, VSS y = 5.156, 32 each             11 onto M7 (0.12 um)
   top        M7       vertical    one track    5.12 um (80 tracks)    VSS track 4n+1, VDD 4n+3, outside the partitions  one onto M6
   top        M7       vertical    one track    2.56 um (40 tracks)    over each partition, VDD 22 tracks east of VSS    one onto each partition pin
   top        M6       horizontal  one track    2.56 um (40 tracks)    VSS track 5n+2, VDD 5n+5, outside the partitions  one onto M5
   top        M5       vertical    0.12 um      5.4 um                 top cells, cut back 0.5 um from the partitions    onto the M2 rails
   partition  M6       horizontal  one track    5.44 um (85 tracks)    VSS track 5n+1, VDD 5n+4                          one onto M5
   partition  M6 pins  horizontal  0.4 um long  2.56 um along a strap  VDD 1.408 um east of VSS, 816 per rail
   partition  M5       vertical    0.12 um      5.4 um                 also over the SRAMs' M4 supply pins               onto the M2 rails and SRAM pins
   =========  =======  ==========  ===========  =====================  ================================================  ===============================

4.2 Bumps and feed points
-------------------------

The top's IR-drop analysis fed each rail at points on its M9 straps under
the bumps, held at an ideal supply. Each rail has bumps of 16 um on a
50.4 um grid, and VSS is offset from VDD by half a pitch in both directions
(specification, Section 9). A bump feeds every M9 strap of its rail whose
centre lies under the pad, at points 4 um apart along the strap. The points
are written from the top's final DEF into the sign-off's power sources and
are summarized in Table 10.

.. table:: Table 10. Feed points of the IR-drop analysis

   =========================  ==================  ==================  ==============================================
   quantity                   VDD                 VSS                 run
   =========================  ==================  ==================  ==============================================
   bump size                  16 um               16 um               power sources of the flow of the release build
   bump grid                  50.4 um             50.4 um             power sources of the flow of the release build
   first bump centre          (25.2, 25.2) um     (50.4, 50.4) um     power sources of the flow of the release build
   bumps over the die         78 (26 by 3)        75 (25 by 3)        power sources of the flow of the release build
   feed points on M9          390                 375                 release build, sign-off ``caliban_dsk``
   supply at the feed points  0.70 V, ideal       0 V, ideal          release build, sign-off ``caliban_dsk``
   partition feed             816 M6 pins, ideal  816 M6 pins, ideal  release build, sign-off ``deskew_lane``
   =========================  ==================  ==================  ==============================================

The analysis assumes bumps at exactly these places. A chip bump map that
places them elsewhere over the slot is not covered by the figures of
Table 11, and neither is any resistance of the package or of the chip's
layers above M9. The top's drop must then be analysed again.

4.3 Drop
--------

The static drop limit of 3% of the supply per rail is shared as 1% inside
the partition and 2% in the top (specification, Section 9), since the drops
of the two levels add. Table 11 gives the measured drops.

.. table:: Table 11. Static IR drop

   ============  ======  ===============  ===============  =========================================================================================================================  =======================================
   level         budget  VDD              VSS              worst place (um)                                                                                                           run
   ============  ======  ===============  ===============  =========================================================================================================================  =======================================
   partition     1%      0.90% (6.29 mV)  0.88% (6.13 mV)  VDD at SRAM ``u_bank_even_low`` (9.440, 45.456), VSS at SRAM ``u_bank_odd_high`` (123.184, 45.456), partition coordinates  release build, sign-off ``deskew_lane``
   top           2%      1.43% (9.99 mV)  1.92% (13.4 mV)  VDD at (646.569, 162.540) over the centre, VSS at (101.655, 1.890) in the south strip                                      release build, sign-off ``caliban_dsk``
   both levels   3%      2.33%            2.79%                                                                                                                                       sum of the two rows above
   dynamic drop          not measured     not measured
   ============  ======  ===============  ===============  =========================================================================================================================  =======================================

4.4 Power
---------

The power of the block at the workload is given in Table 12. It was computed
at TT from the activity of the testbench's ``workload`` run, with eight
members at 15 words in 16 cycles, ``clk`` at 0.709 ns and ``cfg_clk`` at
2.5 ns. Each partition counts in the top with the power of its own run.

.. table:: Table 12. Power at the workload

   ===========================  ===========================================================  =======================================
   figure                       value                                                        run
   ===========================  ===========================================================  =======================================
   block, total at TT           367.9 mW                                                     release build, sign-off ``caliban_dsk``
   eight partitions             303.9 mW (8 x 37.98 mW)                                      release build, sign-off ``deskew_lane``
   top's own cells              64.1 mW (clock 7.5, sequential 16.1, combinational 40.5 mW)  release build, sign-off ``caliban_dsk``
   one partition                37.98 mW                                                     release build, sign-off ``deskew_lane``
   four SRAMs of one partition  29.99 mW                                                     release build, sign-off ``deskew_lane``
   leakage, top's own cells     0.11 mW                                                      release build, sign-off ``caliban_dsk``
   leakage, one partition       0.53 mW                                                      release build, sign-off ``deskew_lane``
   workload energy              2,238.4 nJ in 6,084.12 ns                                    release build, sign-off ``caliban_dsk``
   power at SS and FF           not measured
   peak supply current          not measured
   ===========================  ===========================================================  =======================================

5. Reserved tracks
==================

5.1 Positions
-------------

Every fifth M6 track of the partition and every fourth M7 track of the top
are left free for chip nets. The partitions stand at one y on the top's
track grid, so their reserved M6 tracks continue through the channels and
the centre and run from the west edge to the east edge. Table 13 gives the
tracks, read from the TRACKS and BLOCKAGES sections of the final DEFs and
traced by the rule check.

.. table:: Table 13. Reserved tracks

   =====  =========  ================  ============  ========  =====  ==============================================  ==========================================
   layer  level      tracks            origin        pitch     count  extent                                          run
   =====  =========  ================  ============  ========  =====  ==============================================  ==========================================
   M6     partition  5n of 1,422       y = 0.016 um  0.320 um  285    x = 0 to 132.624 um                             flow of the release build, ``check-rules``
   M6     top        81 + 5n of 2,553  y = 5.200 um  0.320 um  285    y = 5.200 to 96.080 um, x = 0 to 1,307.232 um   flow of the release build, ``check-rules``
   M7     top        4n of 20,426      x = 0.016 um  0.256 um  5,107  x = 0.016 to 1,307.152 um, y = 0 to 163.392 um  flow of the release build, ``check-rules``
   =====  =========  ================  ============  ========  =====  ==============================================  ==========================================

The M6 tracks of both levels start at 0.016 um with a pitch of 0.064 um in
y, and the M7 tracks start at 0.016 um with a pitch of 0.064 um in x. A
reserved track is kept free over the width of one wire (0.032 um). The top's
M6 straps take tracks 5n+2 and 5n+5 and the partition's take 5n+1 and 5n+4,
so no strap lies on a reserved M6 track, and the M7 straps take tracks 4n+1
and 4n+3. The south and north strips have no reserved M6 track. M8 and M9
carry the supply mesh and have no reserved track.

5.2 Use
-------

The reserved tracks are for chip nets that cross the block, on M6 from west
to east across the partition row and on M7 from south to north over the
whole die. No block net, strap or partition shape lies on them. On the
final DEFs of the flow of the release build the rule check found none of the
5,107 M7 tracks blocked, traced each of the 285 M6 tracks from the west edge
to the east edge with none blocked, and found none of the partition's 285
tracks blocked. Neither hand-off abstract blocks any of them.

The block was extracted and timed with these tracks empty. Chip nets on them
add coupling to the block's wires on the neighbouring tracks, which no
figure of this document includes. The markers that reserve the tracks
stand in the block's own floorplans, and the hand-off abstracts leave the
tracks open (Section 2.4).

6. Clocks
=========

6.1 Core clock
--------------

``clk`` enters on M5 at the middle of the south edge (x = 652.620 um) and is
buffered to every register and SRAM clock pin of both levels. Table 14 gives
its figures. The insertion delay and the skew across the hierarchy come from
the flat timing check, which links both routed levels with their own
parasitics and counts every register and SRAM clock pin of both levels.

.. table:: Table 14. Core clock clk

   ======================================================================  =================  ============  =================  =======================================
   figure                                                                  SS                 TT            FF                 run
   ======================================================================  =================  ============  =================  =======================================
   period, functional mode                                                 709 ps             709 ps        709 ps             constraints
   insertion delay, 29,169 clock pins of both levels                       563.4 to 664.2 ps  not measured  340.7 to 395.8 ps  release build, ``flat-timing``
   skew across the hierarchy (limit 120 ps)                                100.7 ps           not measured  55.1 ps            release build, ``flat-timing``
   mean arrival at the top's 8,457 registers, the port budgets' reference  597.0 ps           446.3 ps      359.8 ps           release build, sign-off ``caliban_dsk``
   port register farthest from the mean, of 2,067 (limit 35.45 ps)         23.5 ps            17.2 ps       14.2 ps            release build, sign-off ``caliban_dsk``
   worst clock-pin slew (limit 60 ps)                                      not measured       37.1 ps       not measured       release build, sign-off ``caliban_dsk``
   ======================================================================  =================  ============  =================  =======================================

6.2 Reference of the port budgets
---------------------------------

The port budgets count from the mean clock arrival at the registers, as the
sign-off defines them. The constraints are read again once the clock tree is
built and take as reference, at every corner, a register clock pin that the
clock reaches at that mean. Each input or output delay therefore counts from
the clock edge as it reaches the block's registers, not from the edge at the
``clk`` pin. The mean is taken over the register clock pins of the top's own
tree, 8,457 on ``clk`` and 471 on ``cfg_clk``. The top's port registers are
the 2,067 slice output registers and the 68 ring registers. The member
inputs are captured inside the partitions, whose timing models carry their
clock arrival, and the flat timing check covers those paths with both
levels' trees.

The budgets therefore hold as given when the chip's registers that launch
the member inputs and capture the slice outputs see the ``clk`` edge at the
mean arrival of Table 14, 597.0 ps after the edge at the block's pin at SS
(627.7 ps in release 1.1, Table 1a).
Any skew between the two must be taken from the chip's side of the budget.
The ring ports count in the same way from the mean arrival of ``cfg_clk``
(Table 15). Every port register of the block stays within 5% of the period
of the mean at every corner, which the sign-off checks.

6.3 Configuration clock and crossings
-------------------------------------

``cfg_clk`` enters on M4 at the west edge (y = 7.932 um). It is asynchronous
to ``clk`` and clocks the ring interface, the settings bank and the status
mirror. Table 15 gives its figures.

.. table:: Table 15. Configuration clock cfg_clk

   ====================================================================  ============  ============  ============  =======================================
   figure                                                                SS            TT            FF            run
   ====================================================================  ============  ============  ============  =======================================
   period, functional mode                                               2.5 ns        2.5 ns        2.5 ns        constraints
   insertion delay, every ``cfg_clk`` clock pin                          not measured  not measured  not measured
   mean arrival at the top's 471 registers, the port budgets' reference  511.3 ps      386.6 ps      313.9 ps      release build, sign-off ``caliban_dsk``
   port register farthest from the mean, of 68 (limit 125 ps)            4.5 ps        4.6 ps        4.8 ps        release build, sign-off ``caliban_dsk``
   ====================================================================  ============  ============  ============  =======================================

Only the commit, the status mirror and the core-ready level cross between
the clocks, through two-flop synchronizers. The commit and the mirror are
four-phase handshakes, and the data that goes with them is held while the
other side takes it (specification, Section 7). Table 16 lists the crossings
with the count that the sign-off's crossing check found and the bound that
the constraints set. The check is structural, and the handshakes themselves
are tested by the testbench.

.. table:: Table 16. Clock and reset crossings

   ==============================================================  ===========================================  =====  ========================
   crossing                                                        scheme                                       count  bound in functional mode
   ==============================================================  ===========================================  =====  ========================
   commit request and acknowledge, status request and acknowledge  two-flop synchronizer                        4      709 ps, no hold check
   ``core_ready``                                                  two-flop synchronizer                        1      709 ps, no hold check
   settings bank into the engine's pending settings                held, taken on the synchronized request      129    1,418 ps, no hold check
   status hold register into the mirror                            held, taken on the synchronized acknowledge  170    1,418 ps, no hold check
   commit result                                                   held, taken on the synchronized acknowledge  3      1,418 ps, no hold check
   ``rst_n`` into its reset synchronizer                           asynchronous reset                           1      709 ps from the pin
   ``cfg_rst_n`` into its reset synchronizer                       asynchronous reset                           1      709 ps from the pin
   ==============================================================  ===========================================  =====  ========================

The crossings need nothing from the chip beyond the two clocks, which may
take any phase. The block was timed only at 0.709 ns and 2.5 ns, and the
testbench runs the clocks at those periods alone. In shift mode both clocks
come from the tester in phase at 10 ns, and every crossing is bounded by one
shift period.

7. Timing at the ports
======================

7.1 Budgets
-----------

The port budgets of the specification are given in Table 17 with the worst
slack on the paths of each port group that the top's sign-off reports give.
The reports list the worst paths of each clock and of all outputs, so a
group whose worst path is not among them is marked not measured. Slack is
in ps.

.. table:: Table 17. Port budgets and slack

   ======================  ===========  ==========================  ==============================  =======================  =======================================
   ports                   clock        delay outside (max / min)   setup slack SS / TT / FF        hold slack SS / TT / FF  run
   ======================  ===========  ==========================  ==============================  =======================  =======================================
   ``member_*``            ``clk``      input 285 / 0 ps            not measured / +138.8 / +201.5  not measured             release build, sign-off ``caliban_dsk``
   ``slice_*``             ``clk``      output 320 / 0 ps           +137.4 / +205.2 / +241.6        +99.4 / +67.0 / +48.0    release build, sign-off ``caliban_dsk``
   ``cfg_in_*``            ``cfg_clk``  input 1,250 / 0 ps          +633.2 / +804.4 / +893.1        not measured             release build, sign-off ``caliban_dsk``
   ``cfg_out_*``           ``cfg_clk``  output 1,250 / 0 ps         +612.3 / +783.0 / +879.5        not measured             release build, sign-off ``caliban_dsk``
   ``scan_out[14:0]``      ``clk``      output 50 / 0 ps                                                                     constraints
   ``scan_out[15]``        ``cfg_clk``  output 50 / 0 ps                                                                     constraints
   ``rst_n``               none         709 ps, pin to first stage  not measured / +635.2 / +653.9                           release build, sign-off ``caliban_dsk``
   ``cfg_rst_n``           none         709 ps, pin to first stage  +478.5 / +547.5 / +583.2                                 release build, sign-off ``caliban_dsk``
   every port, shift mode  both         4,000 / 0 ps                +4,471.5 at SS (``scan_in``)    not measured             release build, sign-off ``caliban_dsk``
   ======================  ===========  ==========================  ==============================  =======================  =======================================

In release 1.0, at TT and FF the member inputs have the smallest margin of
any path, 138.8 and 201.5 ps. Their slack at SS lies above the worst setup
path of the top, +5.1 ps inside the core (Table 18), and was not reported.
Release 1.1 gives them at every corner (Table 1a). The scan outputs
keep a token 50 ps in functional mode, since nothing outside reads them
there, and the scan inputs are held low.

7.2 How they were timed
-----------------------

The sign-off timed both modes at SS (0.63 V, 100 C), TT and FF on parasitics
that it extracted afresh, with propagated clocks, 25 ps of setup and 8 ps of
hold uncertainty, and 5% early and late derates on cells and nets. Inside
the top the partitions were timed by their own Liberty models, and the
partition was signed off on its own against the budgets derived in the flow
notes, Section 2. The flat timing check then timed both levels as one at SS
and FF in functional mode. Table 18 gives the overall results.

.. table:: Table 18. Overall timing

   ================================  ==============  =============  =======================================
   figure                            setup           hold           run
   ================================  ==============  =============  =======================================
   top, all paths, both modes        +5.1 ps (SS)    +17.2 ps (FF)  release build, sign-off ``caliban_dsk``
   partition, all paths, both modes  +123.0 ps (SS)  +11.6 ps (FF)  release build, sign-off ``deskew_lane``
   both levels flat, SS              +2.4 ps         +26.8 ps       release build, ``flat-timing``
   both levels flat, FF              +204.6 ps       +11.6 ps       release build, ``flat-timing``
   both levels flat, TT              not measured    not measured
   ================================  ==============  =============  =======================================

7.3 Modes
---------

The block has two modes, set by static levels on ``scan_en`` and
``test_mode``. The constraints of each mode hold the case values of
Table 19.

.. table:: Table 19. Modes

   =====  ===========  =============  ===============  ================================================  =============
   mode   ``scan_en``  ``test_mode``  ``scan_in``      clocks                                            port budgets
   =====  ===========  =============  ===============  ================================================  =============
   func   0            0              0                ``clk`` 709 ps, ``cfg_clk`` 2.5 ns, asynchronous  Table 17
   shift  1            1              from the tester  both 10 ns (100 MHz), in phase                    4 ns each way
   =====  ===========  =============  ===============  ================================================  =============

In ``test_mode`` the synchronizers are bypassed and the SRAMs are held
deselected, and ``scan_en`` is the test enable of every clock gate. The chip
must hold both pins at 0 in normal operation.

7.4 Scan chains
---------------

The block has 16 scan chains, each from ``scan_in[c]`` to ``scan_out[c]`` on
the west edge. Chain c of 0 to 7 runs through the four chains of partition c
in order and then through top ``clk`` flops west of that partition. Chains 8
to 14 hold top ``clk`` flops only, and chain 15 holds the ``cfg_clk`` flops,
so that no chain crosses between the clocks. The kit's scan flop has only an
inverting output, so a chain of odd length delivers its input inverted. The
first stages of the seven synchronizers are plain flops and lie on no chain.
Table 20 gives the chains, from the placement logs of the flow of the
release build, where the chains are stitched. The scan shift check passed
every chain of both routed netlists, 16 of 16 over 6,810 cycles at the top
and 4 of 4 over 1,422 cycles in the partition (release build,
``check-scan``).

.. table:: Table 20. Scan chains

   ================  ===========  =====================================  ==================  =================
   chain             clock        contents                               length              output inverted
   ================  ===========  =====================================  ==================  =================
   0                 ``clk``      partition 0 (2,585) and 0 top flops    2,585               yes
   1                 ``clk``      partition 1 (2,585) and 22 top flops   2,607               yes
   2                 ``clk``      partition 2 (2,585) and 45 top flops   2,630               no
   3                 ``clk``      partition 3 (2,585) and 72 top flops   2,657               yes
   4                 ``clk``      partition 4 (2,585) and 560 top flops  3,145               yes
   5                 ``clk``      partition 5 (2,585) and 683 top flops  3,268               no
   6                 ``clk``      partition 6 (2,585) and 718 top flops  3,303               yes
   7                 ``clk``      partition 7 (2,585) and 756 top flops  3,341               yes
   8 to 12           ``clk``      top flops                              800 each            no
   13, 14            ``clk``      top flops                              799 each            yes
   15                ``cfg_clk``  top flops                              467                 yes
   partition 0 to 3  ``clk``      partition flops                        647, 647, 647, 644  yes, yes, yes, no
   ================  ===========  =====================================  ==================  =================

The chains hold 29,601 flops in all. The longest chain takes 3,341 shift
cycles, 33.4 us at 100 MHz.

8. Reset and bring-up
=====================

8.1 Resets
----------

Both resets are active low and asynchronous at the pin. Each passes through
a two-flop synchronizer in its own domain and then acts synchronously, a
fixed number of edges after the pin, so its clock must run during reset.
Table 21 gives the minimum lengths and timing of the specification,
Section 3, and of the interface document, Section 5.

.. table:: Table 21. Resets

   =============  ===========  =======================  =================================================================  ==================================================================
   reset          domain       minimum length           acts                                                               first transfer after it
   =============  ===========  =======================  =================================================================  ==================================================================
   ``rst_n``      ``clk``      32 cycles of ``clk``     at every register of both levels, 6 edges after it is sampled low  the member word sampled 6 cycles after ``rst_n`` is sampled high
   ``cfg_rst_n``  ``cfg_clk``  8 cycles of ``cfg_clk``  3 edges after it is sampled low                                    the ring word sampled 3 cycles after ``cfg_rst_n`` is sampled high
   =============  ===========  =======================  =================================================================  ==================================================================

A core reset alone clears the core and every partition, makes the slice
outputs invalid and cancels a pending commit, and the configuration side
then answers core not ready. A configuration reset alone clears the ring
interface, ``COMMIT_STATUS`` and the mirror, and the core and its group run
on. The outcome of each reset during a pending commit is given in the
interface document, Section 4.5. In ``test_mode`` the resets bypass the
synchronizers and act 4 edges (``rst_n``) and 1 edge (``cfg_rst_n``) after
the pin. Every testbench run starts with both resets at their minimum
length, and the ``reset`` run also applies each reset alone in mid-traffic
(Caliban-DSK testbench, Section 3).

8.2 Bring-up
------------

The block is brought up over the management ring, on which it answers at
ring address 8'h2C with a fixed delay of three cycles of ``cfg_clk``. The
steps are these.

1. Start ``clk`` and ``cfg_clk``, and hold ``scan_en``, ``test_mode`` and
   ``scan_in`` low.
2. Drive ``rst_n`` and ``cfg_rst_n`` low, together or apart, for at least 32
   cycles of ``clk`` and 8 cycles of ``cfg_clk``.
3. Release ``cfg_rst_n``. The first ring word accepted is the one sampled
   three cycles of ``cfg_clk`` after ``cfg_rst_n`` is sampled high, and
   earlier words are dropped.
4. Release ``rst_n``, and read ``BLOCK_STATUS`` (16'h0001) until bit 0, core
   ready, is set. Until then the mirror registers and ``COMMIT`` are answered
   with status 3 (core not ready).
5. Write ``GROUP_ID``, ``FRAME_WORDS``, ``MULTIFRAME_FRAMES``, the
   ``MEMBER_CONFIG_m`` of every member, and ``MEMBER_ENABLE`` with 0 or 5 to
   8 members.
6. Write ``COMMIT``, then read ``COMMIT_STATUS`` until bit 0 is clear, and
   check that bits 3:1 read 1 (applied).
7. Each enabled lane locks on three good markers with its expected IDs, and
   the engine then releases the group at a common multiframe. ``GROUP_STATE``
   bits 1:0 read 1 (running), and ``slice_valid`` rises.

Every lane is disabled after reset, so the FEC decoders may send from reset
on, and their words are ignored until the commit. The mirror registers show
the state that a commit produced from their second refresh after its result,
at most 80 cycles of ``cfg_clk`` after the read that saw the result.

9. What was run
===============

9.1 Checks
----------

Table 22 lists the checks behind the figures of this document and what each
left out.

.. table:: Table 22. Checks and what they left out

   ========================================  ===========  ======================================  =====================================  ============================================================================================================================================================
   check                                     level        result                                  run                                    left out
   ========================================  ===========  ======================================  =====================================  ============================================================================================================================================================
   static timing, 2 modes, SS, TT, FF        both         pass                                    release build, sign-off of each level  crosstalk, and separate RC rules for the slow and the fast corner
   flat timing                               both as one  pass                                    release build, ``flat-timing``         shift mode and the TT corner
   top models against the routed top         top          12,626 arcs at SS and at FF, 0 misses   release build, ``check-models``        the TT model, and the shift mode
   slew and load                             both         pass, 13 of 13 at the top               release build, sign-off of each level  fanout, which neither the kit nor the constraints limit
   static IR drop                            both         pass                                    release build, sign-off of each level  dynamic drop, and an electromigration limit on the currents
   power                                     both         pass                                    release build, sign-off of each level  SS and FF, and glitch power, since the activity comes from a run without cell delays
   DRC of the merged GDS                     both         pass                                    release build, sign-off of each level  all windows but 446 of 2,227 at the top and 36 of 140 in the partition, rule classes that stock blocks break too, and the SRAM, which has no layout
   LVS                                       both         pass                                    release build, sign-off of each level  device extraction, since the kit has no LVS deck (metal is traced to the cell pins), and the inside of the partition at the top
   antenna                                   both         not run                                 release build, sign-off of each level  all, since the kit has no antenna rules
   router-rule check                         both         0 violations                            release build, sign-off of each level
   equivalence, routed netlists against RTL  both         equivalent                              release build, sign-off of each level  ``scan_en`` = 1 and the scan outputs, and 2 of the top's 31,269 compare points (``u_engine.multiframe_words[10]`` and ``[11]``) rest on 20,000 random cycles
   clock-domain crossings                    both         pass                                    release build, sign-off of each level  the handshakes' behaviour, which the testbench covers, and shift mode
   reserved tracks and padding               both         pass                                    release build, ``check-rules``
   reserved tracks in the abstracts          both         0 blocked                               release build, ``check-rules``
   clock layers                              both         pass                                    release build, ``check-rules``         leaf clock nets, which it reports with no limit
   scan shift                                both         16 of 16 and 4 of 4 chains              release build, ``check-scan``          capture
   control outputs known after reset         both         pass                                    release build, ``check-reset-x``
   release bars of the sign-off              both         pass at both levels                     release build, sign-off of each level
   ========================================  ===========  ======================================  =====================================  ============================================================================================================================================================

9.2 Estimates
-------------

The SRAM model of the kit has a typical view only, which every corner uses.
The figures that rest on it are therefore estimates. They are the timing of
every partition path through an SRAM at SS and FF, in the partition's
sign-off, in the flat timing of Table 18 and in the partition's timing
models at those corners, and with those models the top's timing at SS and
FF and the model check of Section 2.4. They also include the SRAM clock
pins in the insertion delay and skew of Table 14, and the SRAM power of
29.99 mW in each partition, which rests on the typical view and on the
3.5 mW per macro of the partition's sign-off limits. With it the power of
Table 12 and both drops of Table 11 are estimates too.

The top's sign-off sees each partition through its abstract and its timing
model. The port slack of Table 17 and the top's results of Table 18 rest on
the partition's Liberty models, and only the flat figures time both levels
from their own netlists and parasitics. The top's IR drop takes each
partition as 37.98 mW spread over its supply pins and leaves its inside to
the partition's own analysis, whose drop is added in Table 11. The top's
power counts each partition with that one figure, the top's LVS and
router-rule checks stop at the partition's pins, and its DRC includes the
partition's layout without the SRAM's.
