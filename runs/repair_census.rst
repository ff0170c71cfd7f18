..
   ==========================================================================
   repair_census.rst   Repair cells of the top by cause, and their recovery
   ==========================================================================

=================================================
Repair cells of the top by cause, and recovery
=================================================

1. Census of release 1.1
========================

The top of release 1.1 (one build of ``125d9ab``) routes at 73,308 cells,
of which 28,021 come from synthesis. ``make census`` (scripts/repair_census.py
and scripts/repair_census.tcl) was run on that build's final top: it traces
every hold buffer and setup repeater through the worst FF hold or SS setup
path over it on the flow's extraction, takes the inserting stage from the
stage DEFs and the repair logs, and sums the sign-off power report of the
workload by the same kinds. Its two bad inputs in tests/cases (a hold buffer
in no stage DEF, a power list without a column) stop it with an error.
Slack without a cell's hold buffers is the final slack less their cell and
input wire delays on that path, an estimate.

Table 1 gives the hold buffers by the path that they pad.

.. table:: Table 1. Hold buffers of release 1.1 by path class

   ============================================  ========  =========
   path class                                    buffers   area um2
   ============================================  ========  =========
   scan shift between gated and free branches    6,572     552.3
   scan shift within a stage                     2,499     201.1
   scan shift between units                      154       11.7
   partition outputs to top registers            6,121     525.9
   member ports                                  2,334     180.1
   slice ports                                   967       72.2
   crossbar                                      451       34.9
   configuration                                 91        7.2
   other                                         1,352     109.5
   total                                         20,541    1,694.9
   ============================================  ========  =========

Table 2 gives them by the stage that inserted them and by the slack of
their path without them. 18,046 of the 20,541 (88%) pad paths that would
meet hold without them, and 4,389 paths that would meet it by 20 ps.

.. table:: Table 2. Hold buffers of release 1.1 by stage and by slack without them (ps)

   =================  ==========  ============  ======  ======  ======  ======
   slack without      after tree  global route  ECO 1   ECO 2   ECO 3   total
   =================  ==========  ============  ======  ======  ======  ======
   -50 to -20         71          10            8       0       0       89
   -20 to 0           955         680           666     86      19      2,406
   0 to 6             912         1,345         538     227     4       3,026
   6 to 12            990         1,902         843     280     10      4,025
   12 to 20           1,140       2,195         2,860   392     19      6,606
   20 and more        131         1,520         2,195   428     115     4,389
   total              4,199       7,652         7,110   1,413   167     20,541
   =================  ==========  ============  ======  ======  ======  ======

The setup repeaters (17,235, 1,981.4 um2) were all placed by setup repair
on the placement's estimated wires: 17,039 are in the placed DEF, 196 came
with the tree and none later. By net class they sit on the transport
stages (8,087, 920.3 um2), the crossbar bus (6,203, 829.9 um2), member and
slice ports (1,044), scan (1,092), configuration (505), the release
broadcast (59) and others (245).

Table 3 gives the top's own power at the workload by kind, from the
sign-off power report of release 1.1.

.. table:: Table 3. Power of the top's own cells of release 1.1 (mW)

   ================================  ========  ========
   kind                              cells     power
   ================================  ========  ========
   registers                         8,928     15.87
   clock tree and clock gates        877       7.91
   synthesized logic                 18,993    5.43
   setup repeaters                   17,235    22.04
   hold buffers                      20,541    7.52
   port buffers                      3,751     2.64
   slew and length repeaters         1,652     2.50
   resized logic copies              1,168     0.09
   top's own cells                   73,308    63.99
   ================================  ========  ========

2. Causes
=========

The reference register of the port budgets was picked before the wires were
known. The functional constraints count the port budgets from the register
nearest the mean clock arrival, which is picked when the constraints are
read. The flow read them right after loading each stage, with no wire
parasitics, and the register so picked stood 17 ps late at FF (27 ps at SS)
on the routed tree. On release 1.1's final top, read as the flow read it,
the member inputs met hold 16.3 ps better than at sign-off (mean over 2,048
inputs, 14.2 to 19.1 ps). Read after the extracted wires, the difference
fell to 0.6 ps (-1.5 to +3.4 ps), and the flow's worst hold came from 20.0
to 16.3 ps against sign-off's 17.0 ps. This was the 17 ps gap behind the
ECO's hold margin of 20 ps.

Every hold repair also padded the ends that met its margin most narrowly
(up to 0.6% of the area in each call). A group of like paths,
such as the 2,048 member inputs or the 2,064 partition outputs, sits at the
same slack, so each repair call gave each of them one more buffer: two to
five buffers per member input, for a final slack of 33 ps against a margin
of 10 ps on the first run of this work.

Chains dealt one flop at a time stepped between gated and free branches of
the tree at almost every hop (6,572 buffers, 3,432 of them between the
crossbar's eight position gates).

The tree builder counts a partition's insertion delay to its latest
register (the model's ``max_clock_tree_path``), so the partitions' registers
came on average 17 ps (FF) and 30 ps (SS) before the top's. The partition's
SRAM clocks then set the earliest clock across the hierarchy, and the
member inputs met hold 12 ps better at the top than in flat timing across
both levels.

The late gated branches of the top were driven from one level up without a
check of the result. One level up could be far up the tree: with the new
chains, member 2's command stage came to 502 ps against 669 ps for the
latest register without a gate (SS), and the flat clock spread read
193.7 ps.

The estimates before routing read setup worse than sign-off. At the ends
within 40 ps of the limit, the placement estimate with the kit's mean wire
values read setup 18.7 ps worse at the median, and the global-route
estimate 48 ps worse, where the extracted wires read it 3 ps better. The
repairs on those estimates placed the setup repeaters of section 1 and,
on global route, up to 1,200 um2 of cells for setup misses that the routed
wires do not show.

3. Changes
==========

Table 4 lists the runs of the top that decided the changes. All start from
the same synthesized netlists and the partition of this work, and each is
timed by the flow's own extraction; sign-off figures come from
``signoff run --only timing`` on that run's build, flat figures from
``make flat-timing``.

.. table:: Table 4. Runs of the top (hold buffers, cell area of the top's own cells, global-route overflow at the first route and where detailed routing starts)

   ===  ==============================================================  ======  ========  =============  ======================================================================================
   run  change against the run before                                   hold    area um2  overflow       timing
   ===  ==============================================================  ======  ========  =============  ======================================================================================
   1.1  release 1.1                                                     20,541  9,851.3   209 / 190      sign-off +2.0 / +17.0 ps
   1    constraints read after parasitics, margins 8 / 9 / 10 ps        19,716  10,002.0  1,743 / 1,062  flow +8.1 / +10.1 ps
   2    no narrow-end padding, scan runs by branch                      7,905   8,824.0   1,313 / 768    flow -0.3 / +10.0 ps
   3    margins 5 / 5 / 5 ps, ECO setup 6 ps                            6,911   8,904.0   1,329 / 791    sign-off setup -2.8 ps; flat skew 172.1 ps SS, hold -5.8 ps FF
   4    partition clock pin buffers, gate hoist guarded by an estimate  --      8,677.4   206 / 165      sign-off hold -4.0 ps; flat skew 193.7 ps SS
   4b   gate hoist judged on the re-estimated tree                      10,366  9,166.8   1,237 / 636    sign-off setup -2.3 ps; flat skew 111.8 ps, hold -1.4 ps FF
   10   ECO hold margin 8 ps, clock strays in each round                10,682  9,191.6   1,237 / 636    sign-off setup -2.4 ps; flat pass
   14   ECO setup repair may swap pins and rebuild logic                --      9,191.6   1,237 / 636    sign-off setup -2.3 ps
   16   control middle stages in a band on the centre's side            9,099   9,089.8   234 / 190      sign-off slack 36 of 36; flat SS +7.8 / +21.2 ps, FF +220.7 / +8.1 ps, skew 82.1 ps SS
   ===  ==============================================================  ======  ========  =============  ======================================================================================

Run 16 is the layout of release 1.2. Table 5 lists the runs that were not
taken.

.. table:: Table 5. Runs not taken

   ======  ======================================================  ===========================================================
   run     change                                                  result
   ======  ======================================================  ===========================================================
   5       run 4 with the middle stages in bands of the strip's     overflow 1,310 / 1,058 tracks, all of it now in the centre
           height, the farthest partition highest                   (x 610 to 690 um), where the bands' buses meet the crossbar
   7       run 4 with signal wires estimated as M4 and M5 in        overflow 150 / 130 tracks, but global-route repair added
           placement and at the tree                                cells for its own estimate: 66,105 cells, 9,334.2 um2
   8       middle regions 46 to 60 um wide                          no legal placement (2,542 sites short)
   9       run 4b with no hold margin before routing and 8 ps       8,423 hold buffers, 9,007.1 um2, overflow 192 / 169, but
           in the ECO                                               a clock net routed again after the last round put one
                                                                    branch 10 ps late: final setup -15.3 ps
   11      run 9 with the clock strays routed in each round         the same net stepped off its layers in the first round,
                                                                    and the repair could not recover the late branch: -7.5 ps
   12      run 11 with registers and tree cells held in the ECO     the moved late gate made the same stray: -10.3 ps
   13      run 10 with the ECO's price of area raised (30)          the same ECO as run 10
   15      middle stages three quarters of the way to the centre    flow setup +9.0 ps, overflow 145 / 91 tracks, but placement
                                                                    repair of the longer first hop: 9,866.8 um2
   ======  ======================================================  ===========================================================

4. Census of the new top
========================

The same census on run 16, with the sign-off power report of the record
run on that build, gives Table 6. The partition changed with the shared
flow library (constraints read after the parasitics, hold repair of missed
ends only): 2,399 hold buffers instead of 2,911, a cell area of 1,467.7
um2 instead of 1,523.4 um2, 37.67 mW instead of 37.98 mW, and a sign-off
hold slack of +4.5 ps instead of +11.6 ps, at the same 12 ps margin.

.. table:: Table 6. Top's own cells of release 1.1 and of run 16

   ============================================  ==============  ==============
   quantity                                      release 1.1     run 16
   ============================================  ==============  ==============
   hold buffers                                  20,541          9,099
   on scan hops                                  9,225           806
   on partition outputs to top registers         6,121           1,809
   on member inputs                              2,334           5,713
   on slice outputs and in the crossbar          1,418           431
   setup repeaters                               17,235          18,944
   cell area of the top's own cells              9,851.3 um2     9,089.8 um2
   power of the top's own cells                  63.99 mW        62.44 mW
   of it hold buffers                            7.52 mW         4.69 mW
   of it setup repeaters                         22.04 mW        23.63 mW
   ============================================  ==============  ==============

The member inputs carry more hold buffers than before, since the partition
clock pin buffers move the partitions' input registers 17 ps later at FF;
with the ECO's 8 ps margin they now meet hold in the flat timing across
the hierarchy too, where they had missed by 5.8 ps.

5. Left open
============

- The release build of this layout (runs/one_build_release_1_2.rst) failed
  the top's static drop on VSS: 2.07% against 2%, at a hold buffer in the
  south strip under member 0. The member inputs' 5,713 hold buffers stand
  in that 5.2 um strip and toggle with the data; the partition clock pin
  buffers, which brought the flat hold at FF from -5.8 to +8.1 ps and the
  skew across the hierarchy to 82.1 ps, are what raised their number. The
  record run before the release had not run the IR check. The strip is now
  fed better, by three M6 pairs in place of one (runs/release_1_2_closure.rst,
  section 1).

- The estimates before routing read setup worse than sign-off, by 19 ps
  (placement) and 48 ps (global route) at the median of the near ends, and
  repair on them adds cells: 899 setup repeaters at the tree and about
  1,000 um2 of cells on global route in run 16. The global-route estimate
  built from the kit's extraction rules read setup 24 ps worse instead of
  48 ps on run 4b's top; it was measured, not tried in the flow.
- Global routing still ends with overflow, and its figure moved between
  165 and 1,237 tracks on one placement with changes of the tree stage
  alone. The row ``route_overflow`` of signoff/pending keeps the figure of
  the release build and the attempts of Table 5 and of
  runs/release_1_2_closure.rst, section 3.
- The slack without a cell's hold buffers is an estimate (section 1), and
  the census times the flow's extraction, not sign-off's.
- The partition keeps its 12 ps hold margin, since it has no ECO stage; its
  sign-off hold slack is +4.5 ps.
