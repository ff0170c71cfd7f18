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
RTL is that of the freeze (``18122d6``) with one later change to the
pointer engine (commit ``53b3872``). The count of a member admitted by a
commit is judged while the switch flag is set, and its over flag holds until
the member's next release or prime, so an admission that leads the group by
more than the store holds drops the group before the switch strobe
(specification, Sections 5.1 and 5.2).

This document gives what every release shares. The outline, pins, grid
above M6, bumps, reserved tracks, clocks, modes, budgets, resets and
bring-up are the same in each release, and Sections 2 to 8 describe them as
the current release has them. The figures that a build measures are given
in Section 10, for the current release. Its tables
are written by ``scripts/release_figures.py`` from the sign-off reports and
check logs of the release build and are not edited by hand, and Table 10.1
gives the figures that changed between releases.

1.1 Releases
------------

A release is one ``make signoff`` of a commit from a clean checkout with the
release bars applied (``SIGNOFF_OPTIONS=--release``). The one command
synthesizes and lays out both levels, signs off the partition and then the
top, runs the project's own checks and collects the hand-off views. Table 1
gives the runs of that build and the tables of Section 10 that hold their
figures.

.. table:: Table 1. Runs of a release build

   ============================  ===============================================================================================  =============================================
   run                           content                                                                                          figures
   ============================  ===============================================================================================  =============================================
   layout flow, ``deskew_lane``  layout flow of the partition to routed DEF, GDS and views                                        Table 10.10
   layout flow, ``caliban_dsk``  layout flow of the top with three ECO rounds, to routed DEF, GDS and views                       Table 10.10
   sign-off ``deskew_lane``      whole sign-off run of the partition with the release bars                                        Tables 10.2 to 10.8, 10.11 to 10.16 and 10.22
   sign-off ``caliban_dsk``      whole sign-off run of the top with the release bars                                              Tables 10.2 to 10.8, 10.11 to 10.16 and 10.22
   ``flat-timing``               both routed levels linked as one, with both levels' parasitics, at SS and FF                     Table 10.9
   ``check-targets``             utilization, channels and SLVT share on both final DEFs                                          Table 10.6
   ``check-rules``               reserved tracks, padding and clock layers on both final DEFs, reserved tracks in both abstracts  Table 10.17
   ``check-models``              the top's SS and FF Liberty models against the routed top                                        Table 10.18
   ``check-scan``                scan shift through every chain of the routed netlists                                            Tables 10.20 and 10.21
   ``check-reset-x``             control outputs known after reset, synthesized and stitched netlists                             Table 10.21
   ``equivalence``               routed netlists of both levels against the RTL                                                   Table 10.21
   ``handoff``                   hand-off views of both levels with their manifest                                                Tables 10.4 and 10.19
   ============================  ===============================================================================================  =============================================

Table 1a gives what each release changed in the design and its flow, and
the run record of its build.

.. table:: Table 1a. Releases

   =======  ==========================================================================================  ==============================================
   release  change                                                                                      run record
   =======  ==========================================================================================  ==============================================
   1.0      First release of both levels. The top's first sign-off run failed only its record, and a    Release build from a clean checkout, and Both
            second run on the same build passed.                                                        levels signed off by one ``make signoff``
   1.1      The top's layout only. M3 straps stand under its M5 straps, the first word stage of each    Release 1.1 signed off by one ``make signoff``
            partition stands in eight rows over its pins, the top is placed at a density of 0.45, and
            the ECO moves a late clock gate beside the buffer that it drives.
   1.2      The layout flow as changed after release 1.1, in its hold margins and hold repair, the      Release 1.2 built again by one ``make
            order in which constraints and parasitics are read, top scan chains in runs of up to 32     signoff`` (build of ``57c13f6``); its first
            flops, a ``BUFx4`` at each partition clock pin, late gated clock branches, the ECO's clock  build (``be465cc``) failed the top's static
            rerouting and setup repair, a band for the middle transport stages, three M6 supply pairs   drop on VSS, and one of ``25b3e47`` its setup
            in the south strip, and the top's ECO and final timing on the open extractor's parasitics.  (runs/release_1_2_closure.rst)
   1.3      The top's RTL, which mends five faults of the pointer engine and the commit result and      Release 1.3 built by one ``make signoff``
            shortens the engine's longest paths, and the top's last ECO round, which also repairs hold  (build of ``f536fff``,
            of the reset bypass in test mode. The partition is that of release 1.2.                     runs/one_build_release_1_3.rst)
   =======  ==========================================================================================  ==============================================

2. Outline and placement
========================

2.1 Outline
-----------

The outline of each level is given in Table 2. Both levels are built at the
outline goals that the sign-off limits lock, and the floorplan of each level
sets its die, core and rows. The cells and utilization that each release
measures are given in Tables 10.5 and 10.6.

.. table:: Table 2. Outline

   ============  ======================  ======================  ===============================
   quantity      ``deskew_lane``         ``caliban_dsk``         source
   ============  ======================  ======================  ===============================
   outline goal  132.624 x 91.008 um     1,307.232 x 163.392 um  sign-off limits
   die           132.624 x 91.008 um     1,307.232 x 163.392 um  floorplan
   core          130.464 x 89.640 um     1,305.072 x 162.000 um  floorplan
   core origin   (1.080, 0.810) um       (1.080, 0.810) um       floorplan
   rows          0.27 um, site 0.054 um  0.27 um, site 0.054 um  floorplan
   utilization   goal 62%                no goal                 specification
   ============  ======================  ======================  ===============================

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
Table 4 gives the place of each partition, read from the top's final DEF.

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
read is still unchanged. A rule miss is handed off as reported. Table 10.4
gives what the manifest of the release build states.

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
each abstract and counts the reserved tracks that a shape blocks, 285 on M6
in the partition's abstract and 285 on M6 and 5,107 on M7 in the top's.
Table 10.17 gives what it found.

The top's SS and FF Liberty models were compared with the routed top, timed
with its own parasitics and the partition's model of the same corner
(``check-models``). The check takes setup and hold at the member and
configuration inputs and clock to output at the slice and configuration
outputs, and passes an arc whose model value lies within 2% or 2 ps of the
layout's. Table 10.18 gives the arcs and the largest difference of each
group. The TT model is not checked.

3. Pins
=======

3.1 Signal pins
---------------

Every signal pin is a rectangle at the die edge. A pin on M5 is 0.024 um
wide and reaches 0.084 um into the die, and a pin on M4 is 0.024 um high and
reaches 0.084 um in. Pin centres lie on the routing tracks of their layer,
which start at 0.012 um with a pitch of 0.048 um on both M4 and M5. Table 5
gives the pin map by edge, read from the PINS section of the top's final
DEF. X_m is the origin of partition m (Table 4),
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

The supply pins are the block's M9 straps. Table 7 gives them from the top's
final DEF.

.. table:: Table 7. Supply pins

   ===  =====  ======  ======  ==============================  ================
   net  layer  straps  width   x of strap k (um)               y span (um)
   ===  =====  ======  ======  ==============================  ================
   VDD  M9     129     1.6 um  5.156 + 10.08 k, k = 0 to 128   0.810 to 162.810
   VSS  M9     129     1.6 um  10.196 + 10.08 k, k = 0 to 128  0.810 to 162.810
   ===  =====  ======  ======  ==============================  ================

3.3 Pin loads
-------------

The sign-off times every input as driven by a ``BUFx2_ASAP7_75t_L`` and
every output into a load, as Table 8 gives them. The capacitance of each
input in the SS Liberty model of the release build's views is given in
Table 10.19, and the output drive in the same models.

.. table:: Table 8. Pin loads of the sign-off

   =========================  ==========================  ===============================
   level                      driver of every input       load on every output
   =========================  ==========================  ===============================
   ``caliban_dsk``            ``BUFx2_ASAP7_75t_L``       3.0 fF
   ``deskew_lane``            ``BUFx2_ASAP7_75t_L``       2.0 fF
   =========================  ==========================  ===============================

4. Supply
=========

4.1 Grid
--------

The block is fed from bumps on its M9 mesh, and each partition is fed at its
M6 supply pins, where the top's M7 straps cross them. Table 9 gives the
grids of both levels, from their grid scripts (flow notes, Section 5).
One-track straps are 0.032 um wide, and track numbers count from track 0 of
each level's own grid.

.. table:: Table 9. Power grid

   =========  =======  ==========  ===========  =====================  ================================================  ===============================
   level      layer    direction   width        pitch of a pair        positions                                         cuts at a crossing
   =========  =======  ==========  ===========  =====================  ================================================  ===============================
   top        M9       vertical    1.6 um       10.08 um               VDD x = 5.156, VSS x = 10.196, 129 each           35 onto M8 (7 by 5, 0.228 um)
   top        M8       horizontal  1.44 um      5.04 um                VDD y = 2.676, VSS y = 5.156, 32 each             11 onto M7 (0.12 um)
   top        M7       vertical    one track    5.12 um (80 tracks)    VSS track 4n+1, VDD 4n+3, outside the partitions  one onto M6
   top        M7       vertical    one track    2.56 um (40 tracks)    over each partition, VDD 22 tracks east of VSS    one onto each partition pin
   top        M6       horizontal  one track    2.56 um (40 tracks)    VSS track 5n+2, VDD 5n+5, outside the partitions  a V5 to V3 stack onto M5 and M3
   top        M6       horizontal  one track    1.28 um (20 tracks)    the same tracks, in the south strip (3 pairs)     a V5 to V3 stack onto M5 and M3
   top        M5       vertical    0.12 um      as M3                  over each M3 strap                                the stacks under the M6 straps
   top        M3       vertical    one track    5.4 um, centre 2.7 um  VDD 6 tracks east of VSS, top cells, cut back     onto every M2 rail
                                                                       0.5 um from the partitions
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

   =========================  ==================  ==================  ====================================================
   quantity                   VDD                 VSS                 source
   =========================  ==================  ==================  ====================================================
   bump size                  16 um               16 um               sign-off power sources of the top
   bump grid                  50.4 um             50.4 um             sign-off power sources of the top
   first bump centre          (25.2, 25.2) um     (50.4, 50.4) um     sign-off power sources of the top
   bumps over the die         78 (26 by 3)        75 (25 by 3)        sign-off power sources of the top
   feed points on M9          390                 375                 sign-off power sources of the top
   supply at the feed points  0.70 V, ideal       0 V, ideal          sign-off of ``caliban_dsk``, notes in Table 10.22
   partition feed             816 M6 pins, ideal  816 M6 pins, ideal  sign-off of ``deskew_lane``, notes in Table 10.22
   =========================  ==================  ==================  ====================================================

The analysis assumes bumps at exactly these places. A chip bump map that
places them elsewhere over the slot is not covered by the figures of
Table 10.15, and neither is any resistance of the package or of the chip's
layers above M9. The top's drop must then be analysed again.

4.3 Drop
--------

The static drop limit of 3% of the supply per rail is shared as 1% inside
the partition and 2% in the top (specification, Section 9), since the drops
of the two levels add. Table 11 gives the budgets and what each analysis
counts. The measured drop of each rail at each level and their sum are
given in Table 10.15.

.. table:: Table 11. Static IR drop budgets

   ============  ======  ========================================================================  ================================
   level         budget  currents                                                                  supply
   ============  ======  ========================================================================  ================================
   partition     1%      its own cells and its four SRAMs at the power of Table 10.14              816 M6 pins per rail, ideal
   top           2%      its own cells, and each partition at the total of its own run             the M9 feed points of Table 10
   both levels   3%      sum of the two rows above
   ============  ======  ========================================================================  ================================

The analysis is static. Dynamic drop is not analysed.

4.4 Power
---------

The power of the block is computed at TT from the activity of the
testbench's ``workload`` run, with the conditions of Table 12. Each
partition counts in the top with the total power of its own sign-off run.
The measured power of each level is given in Table 10.13.

.. table:: Table 12. Conditions of the power analysis

   ====================  ===============================================================
   condition             value
   ====================  ===============================================================
   corner                TT, with the parasitics extracted by the sign-off
   workload              eight members at 15 words in 16 cycles
   clocks                ``clk`` at 0.709 ns, ``cfg_clk`` at 2.5 ns
   each partition        the total power of the partition's own sign-off run
   each SRAM             its Liberty power on the workload, and 3.5 mW added
   power at SS and FF    not analysed
   peak supply current   not analysed
   ====================  ===============================================================

The SRAM's power is made in the partition's sign-off. The sign-off computes
the partition's power from the activity of the workload and takes each
SRAM's internal, switching and leakage power from the SRAM's Liberty model,
as for any cell. To each SRAM it then adds the 3.5 mW per macro that the
partition's sign-off limits set for ``fakeram_256x128``
(``power.macro_mw``), the figure that the specification gives for each SRAM
macro in its IR-drop budget (Section 9). The sum counts in the partition's
total power, in its macro power, which is the figure of the four SRAMs
together, and in the currents of its IR-drop analysis. In the release 1.1
build the input of the partition's IR-drop run lists each SRAM at its
Liberty power plus 3.5 mW, and the macro power of its report is the sum of
the four. The partition's report gives only that macro power, and its power
check notes that the SRAM's power is only what Liberty and the limits state,
so that power and IR drop are estimates. The Liberty share of each SRAM
stands in the sign-off's table of instance power, from which Table 10.14
gives both shares and their sum. The top's limits add no power to any macro.
Its power check notes that each partition counts with the power of its own
run, which holds the four SRAMs with their added 3.5 mW.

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
   M6     partition  5n of 1,422       y = 0.016 um  0.320 um  285    x = 0 to 132.624 um                             final DEFs, ``check-rules``
   M6     top        81 + 5n of 2,553  y = 5.200 um  0.320 um  285    y = 5.200 to 96.080 um, x = 0 to 1,307.232 um   final DEFs, ``check-rules``
   M7     top        4n of 20,426      x = 0.016 um  0.256 um  5,107  x = 0.016 to 1,307.152 um, y = 0 to 163.392 um  final DEFs, ``check-rules``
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
whole die. No block net, strap or partition shape may lie on them. The rule
check looks for a blocked track among the 5,107 M7 tracks and the
partition's 285 M6 tracks on the final DEFs, traces each of the 285 M6
tracks of the top from the west edge to the east edge, and reads both
hand-off abstracts. Table 10.17 gives what it found in the release build.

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
its period and the limits that the sign-off and the flat timing check apply.
The insertion delay and the skew across the hierarchy come from the flat
timing check, which links both routed levels with their own parasitics and
counts every register and SRAM clock pin of both levels.

.. table:: Table 14. Core clock clk

   ======================================================================  ========  ========================  ===========
   figure                                                                  limit     checked by                measured
   ======================================================================  ========  ========================  ===========
   period, functional mode                                                 709 ps    constraints
   skew across the hierarchy, every clock pin of both levels               120 ps    ``flat-timing``           Table 10.9
   insertion delay, every clock pin of both levels                         none      ``flat-timing``           Table 10.9
   mean arrival at the top's 8,457 registers, the port budgets' reference  none      sign-off ``caliban_dsk``  Table 10.11
   port register farthest from the mean, of 2,067                          35.45 ps  sign-off ``caliban_dsk``  Table 10.11
   worst clock-pin slew at TT                                              60 ps     sign-off of each level    Table 10.12
   ======================================================================  ========  ========================  ===========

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
mean arrival of Table 10.11 after the edge at the block's pin. Table 10.1
gives that arrival at SS in each release. Any skew between the two must be
taken from the chip's side of the budget.
The ring ports count in the same way from the mean arrival of ``cfg_clk``
(Table 15). Every port register of the block stays within 5% of the period
of the mean at every corner, which the sign-off checks.

6.3 Configuration clock and crossings
-------------------------------------

``cfg_clk`` enters on M4 at the west edge (y = 7.932 um). It is asynchronous
to ``clk`` and clocks the ring interface, the settings bank and the status
mirror. Table 15 gives its period and the limit that the sign-off applies.
Its insertion delay is not measured.

.. table:: Table 15. Configuration clock cfg_clk

   ====================================================================  ========  ========================  ===========
   figure                                                                limit     checked by                measured
   ====================================================================  ========  ========================  ===========
   period, functional mode                                               2.5 ns    constraints
   mean arrival at the top's 471 registers, the port budgets' reference  none      sign-off ``caliban_dsk``  Table 10.11
   port register farthest from the mean, of 68                           125 ps    sign-off ``caliban_dsk``  Table 10.11
   ====================================================================  ========  ========================  ===========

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

The port budgets of the specification are given in Table 17. The top's
sign-off checks each budget at SS, TT and FF in both modes.

.. table:: Table 17. Port budgets

   ======================  ===========  ==========================
   ports                   clock        delay outside (max / min)
   ======================  ===========  ==========================
   ``member_*``            ``clk``      input 285 / 0 ps
   ``slice_*``             ``clk``      output 320 / 0 ps
   ``cfg_in_*``            ``cfg_clk``  input 1,250 / 0 ps
   ``cfg_out_*``           ``cfg_clk``  output 1,250 / 0 ps
   ``scan_out[14:0]``      ``clk``      output 50 / 0 ps
   ``scan_out[15]``        ``cfg_clk``  output 50 / 0 ps
   ``rst_n``               none         709 ps, pin to first stage
   ``cfg_rst_n``           none         709 ps, pin to first stage
   every port, shift mode  both         4,000 / 0 ps
   ======================  ===========  ==========================

The sign-off's slack check names the worst path of each kind at each corner,
inside the block, into an output, and the same for hold, and Table 10.8
gives them with their start and end. A port group appears there when its
path is the worst of its kind, and the slack of the other groups is not
given in this document. The scan outputs keep a token 50 ps in functional
mode, since nothing outside reads them there, and the scan inputs are held
low.

7.2 How they were timed
-----------------------

The sign-off timed both modes at SS (0.63 V, 100 C), TT and FF on parasitics
that it extracted afresh, with propagated clocks, 25 ps of setup and 8 ps of
hold uncertainty, and 5% early and late derates on cells and nets. Inside
the top the partitions were timed by their own Liberty models, and the
partition was signed off on its own against the budgets derived in the flow
notes, Section 2. The flat timing check then timed both levels as one at SS
and FF in functional mode. Table 18 gives the timing runs and the tables
that hold their results.

.. table:: Table 18. Timing runs

   ================================  ===========  ==========  ========================  ==================
   paths                             modes        corners     run                       results
   ================================  ===========  ==========  ========================  ==================
   top, partitions as models         func, shift  SS, TT, FF  sign-off ``caliban_dsk``  Tables 10.7, 10.8
   partition                         func, shift  SS, TT, FF  sign-off ``deskew_lane``  Tables 10.7, 10.8
   both levels flat                  func         SS, FF      ``flat-timing``           Table 10.9
   both levels, flow's extraction    func         SS, FF      layout flow               Table 10.10
   both levels flat, TT              not run
   ================================  ===========  ==========  ========================  ==================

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
Table 20 gives what each chain holds. The chains are stitched in the
placement stage of the layout flow, and its log gives their lengths. The
length of each chain in the release build, and whether its output is
inverted, are given in Table 10.20 as the scan shift check measured them in
the routed netlists.

.. table:: Table 20. Scan chains

   ================  ===========  ===============================================================
   chain             clock        contents
   ================  ===========  ===============================================================
   0 to 7            ``clk``      the four chains of partition c, then top flops west of it
   8 to 14           ``clk``      top flops
   15                ``cfg_clk``  top flops
   partition 0 to 3  ``clk``      partition flops
   ================  ===========  ===============================================================

The longest chain sets the shift time, at 10 ns a shift cycle.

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

Table 22 lists the checks behind the figures of this document, the runs
that make them and what each leaves out. Their results in the release build
are given in Section 10, and the notes of each sign-off check in Table 10.22.

.. table:: Table 22. Checks and what they leave out

   ========================================  ===========  ===============================  ========================================================================================================================
   check                                     level        run                              left out
   ========================================  ===========  ===============================  ========================================================================================================================
   static timing, 2 modes, SS, TT, FF        both         sign-off of each level           crosstalk, and separate RC rules for the slow and the fast corner
   flat timing                               both as one  ``flat-timing``                  shift mode and the TT corner
   top models against the routed top         top          ``check-models``                 the TT model, and the shift mode
   slew and load                             both         sign-off of each level           fanout, which neither the kit nor the constraints limit
   static IR drop                            both         sign-off of each level           dynamic drop, and an electromigration limit on the currents
   power                                     both         sign-off of each level           SS and FF, and glitch power, since the activity comes from a run without cell delays
   DRC of the merged GDS                     both         sign-off of each level           the windows that the run does not draw, rule classes that stock blocks break too, and the SRAM, which has no layout
   LVS                                       both         sign-off of each level           device extraction, since the kit has no LVS deck (metal is traced to the cell pins), and the inside of the partition at the top
   antenna                                   both         sign-off of each level           all, since the kit has no antenna rules
   router-rule check                         both         sign-off of each level
   equivalence, routed netlists against RTL  both         sign-off of each level           ``scan_en`` = 1 and the scan outputs, and the compare points that rest on random cycles, which the notes name
   equivalence, routed netlists against RTL  both         ``equivalence``                  ``scan_en`` = 1 and ``test_mode`` = 1, and the scan outputs
   clock-domain crossings                    both         sign-off of each level           the handshakes' behaviour, which the testbench covers, and shift mode
   utilization, channels and SLVT share      both         ``check-targets``
   reserved tracks and padding               both         ``check-rules``
   reserved tracks in the abstracts          both         ``check-rules``
   clock layers                              both         ``check-rules``                  leaf clock nets, which it reports with no limit
   scan shift                                both         ``check-scan``                   capture
   control outputs known after reset         both         ``check-reset-x``
   release bars of the sign-off              both         sign-off of each level
   ========================================  ===========  ===============================  ========================================================================================================================

9.2 Estimates
-------------

The SRAM model of the kit has a typical view only, which every corner uses.
The figures that rest on it are therefore estimates. They are the timing of
every partition path through an SRAM at SS and FF, in the partition's
sign-off, in the flat timing of Table 18 and in the partition's timing
models at those corners, and with those models the top's timing at SS and
FF and the model check of Section 2.4. They also include the SRAM clock
pins in the insertion delay and skew of Table 10.9, and the SRAM power of
each partition (Table 10.14), which rests on the typical view and on the
3.5 mW per macro of the partition's sign-off limits. With it the power of
Table 10.13 and both drops of Table 10.15 are estimates too.

The top's sign-off sees each partition through its abstract and its timing
model. The top's slack in Tables 10.7 and 10.8 rests on the partition's
Liberty models, and only the flat figures of Table 10.9 time both levels
from their own netlists and parasitics. The top's IR drop takes each
partition as the total power of the partition's own run, spread over its
supply pins, and leaves its inside to the partition's own analysis, whose
drop is added in Table 10.15. The top's power counts each partition with
that one figure, the top's LVS and router-rule checks stop at the
partition's pins, and its DRC includes the partition's layout without the
SRAM's.

.. include:: release_figures.rst

