run,level,stage,setup_slack_ps,setup_tns_ps,hold_slack_ps,hold_tns_ps,gr_overflow,router_drc,cell_area_um2,cells,utilization_pct,runtime_s,note
lane_synth_1,deskew_lane,synthesis,10.2,0.0,,,,,994.8,5695,,0.5,synthesis estimate; 2585 registers; 4 macros
lane_place_1,deskew_lane,place,130.0,0.0,15.1,0.0,0,,1244.6,6552,60.7,4,ideal clock; 4 chains stitched; outline 129.168 x 91.008 um
lane_place_2,deskew_lane,place,124.0,0.0,16.1,0.0,0,0,1243.2,6538,60.3,4,tap share in the outline: 130.032 x 91.008 um; trial route before the tree 0 router violations
top_synth_1,caliban_dsk,synthesis,-16.8,,,,,,4655.6,29371,,1,synthesis estimate; 8852 registers; partition as black box
top_place_1,caliban_dsk,place,-132.3,-2117.2,37.8,0.0,0,,7412.2,54878,,30,commit-result crossing constraint named the old endpoint
top_place_2,caliban_dsk,place,-38.4,-2687.4,37.8,0.0,0,,7242.1,53488,,30,reference MFN select in front of the command registers
top_place_3,caliban_dsk,place,9.3,0.0,37.8,0.0,0,,7479.2,55807,,30,reference MFN registered
top_place_4,caliban_dsk,place,13.9,0.0,37.8,0.0,0,,7215.6,53465,55.0,30,readiness cleared at retirement; outline 1223.856 x 152.256 um
flat_place_1,caliban_dsk+deskew_lane,place (flat),55.3,0.0,14.5,0.0,,,,,,18,both placed netlists linked; no wire parasitics; ideal clock
lane_route_1,deskew_lane,final,111.5,0.0,0.9,0.0,0,0,1552.1,9897,63.0,90,first routed run; outline 130.032 x 91.008 um; sign-off setup +118.1 ps hold +0.5 ps
lane_route_2,deskew_lane,final,116.6,0.0,7.1,0.0,0,0,1503.3,9541,61.3,15,outline from the routed growth of 1.32: 132.624 x 91.008 um; hold margin 12 ps
lane_route_3,deskew_lane,final,116.6,0.0,6.2,0.0,0,0,1507.4,9472,61.3,14,padding in every placing stage; split leaf clock nets; scan outputs gated; SIGNOFF PASS setup +122.8 ps hold +5.4 ps
top_route_1,caliban_dsk,final,,,,,2281,53414,11772.0,99560,,1440,design repair on global routes buffered 53920 nets over the partitions; extraction refused the shorts
top_route_2,caliban_dsk,final,,,,,2000,85,9132.1,65278,,360,no design repair on global routes; slice pins on every M5 track; 85 violations at the crossbar; extraction refused 2 shorts
top_route_3,caliban_dsk,final,-16.3,-160.6,7.4,0.0,379,74,8920.6,66077,,360,routability-driven placement at 0.60; 74 spacing violations at partition pins
top_route_4,caliban_dsk,final,23.9,0.0,6.0,0.0,1304,0,8624.0,63497,,300,partition abstract without grown shapes; 0 router violations
top_route_5,caliban_dsk,final,-4.2,-9.6,4.0,0.0,251,0,9064.5,66987,,400,drop test registered in the engine RTL; output paths of the crossbar miss by 4.2 ps
top_eco_1,caliban_dsk,final,5.7,0.0,8.3,0.0,,0,9266.5,69433,,120,timing ECO on the routed database from -3.9 ps; sign-off hold -8.4 ps at member inputs (FF) and shift-mode crossings
top_route_6,caliban_dsk,final,21.5,0.0,19.9,0.0,1480,0,9674.7,73043,,540,north strip 67.2 um (cuts 54% and 52%); 1.6 um M8 and M9; skew bound 25 ps; ECO hold margin 20 ps; outline 1307.232 x 163.392 um
top_route_7,caliban_dsk,final,4.4,0.0,20.0,0.0,,0,9853.7,75593,,540,scan inputs and cfg_rst_n buffered at their pins; sign-off slack 36 of 36 and shift crossings bounded; scan input nets still unrepeated (5 ns slew)
top_route_8,caliban_dsk,final,10.0,0.0,19.6,0.0,1480,0,10101.3,79690,,540,133 repeaters on the scan input nets; sign-off electrical 13 of 13 and slack 36 of 36
lane_route_4,deskew_lane,final,116.1,0.0,10.4,0.0,,0,1523.4,9607,61.5,,leaf split driven from the parent net and clock layers held in the router; register clock spread 56 to 35 ps; clock-layer strays 2 to 0
top_route_9,caliban_dsk,final,6.6,0.0,18.6,0.0,,0,9510.7,71395,,,same changes at the top; clock-layer strays 604 shapes on 48 nets to 33 on 4; flat skew 140.4 ps
top_route_10,caliban_dsk,final,1.0,0.0,14.9,0.0,,0,9878.3,75857,,,router's tree tuning after the split at 25 ps; flat skew 134.9 ps; not kept
lane_cts_5,deskew_lane,cts,,,,,,,,,,,SRAM clocks from tree depth 4; hold repair stopped at its buffer limit after 3333 buffers (RSZ-0060); not kept
top_route_11,caliban_dsk,final,-27.1,-55.3,18.1,0.0,,0,9148.8,74698,,,abstract covered on M1 to M5 with the tree tuning; a status path from member 0 misses on a late launch clock; not kept
top_route_12,caliban_dsk,final,4.8,0.0,19.9,0.0,,0,9246.9,76469,,,abstract covered on M1 to M5 without the tree tuning; router-rule check done in 1054 s with 2344 end-of-line keep-out markers at the partition pins; flat skew 123.0 ps; clock-layer strays 45 shapes on 6 nets
top_route_13,caliban_dsk,final,-41.1,-46.4,15.9,0.0,,0,9981.4,76688,,,pins' own wires left out of the abstract; one ECO round of 12185 hold buffers lengthened a slice output path to -41.1 ps
top_route_14,caliban_dsk,final,5.4,0.0,19.4,0.0,,0,10136.7,78557,,,two ECO rounds on extracted wires; flat skew 111.3 ps at SS and flat setup +7.3 ps; clock-layer strays 8 shapes on 1 net
top_route_15,caliban_dsk,final,-147.0,-1772.1,15.3,0.0,,0,10471.8,83554,,,design repair in each ECO round for the slew of one long net; 5167 buffers in 5115 nets; not kept
top_route_16,caliban_dsk,final,-135.8,-187.0,15.9,0.0,,0,10134.3,78528,,,strongest inverter on the long net instead (INVx13); slew still 0.82 ns and the slice output path worse; not kept
lane_route_6,deskew_lane,final,116.7,0.0,11.6,0.0,,0,1523.4,9621,61.5,,supply pins as 0.4 um pieces of the M6 straps every 2.56 um; SIGNOFF PASS setup +123.0 ps hold +11.6 ps; IR 0.90%
top_route_17,caliban_dsk,final,14.7,0.0,20.1,0.0,1502,0,9579.5,72960,,,supply pins at the via points; M7 pairs every 2.56 um over the partitions; M8 every 5.04 um and M9 every 10.08 um; abstract M1 to M4 covered to the edge; test_mode free in the last placement repair (estimate still held); slew 0.564 ns at SS
top_route_18,caliban_dsk,final,19.9,0.0,20.1,0.0,1189,0,9968.1,76360,,,test_mode free for the wire estimate too: no slew violation; IR 1.42% VDD and 17.7% VSS at the west end of the south strip; DRC pass in 446 windows; flat skew 138.1 ps
top_route_19,caliban_dsk,route,-6.9,-35.0,10.8,0.0,1502,0,8878.9,63337,,1285,south-strip M7 straps run 10.08 um over the partitions; 100 nets touch another net's metal in the routed database and extraction stops (RCX-0577); not kept
top_route_20,caliban_dsk,final,19.9,0.0,20.1,0.0,1189,0,9968.1,76360,,,cuts between M7 strap ends and the M8 straps over them (7176); placement and routing as top_route_18; IR 1.62% VDD and 1.83% VSS
top_route_21,caliban_dsk,final,5.6,0.0,19.8,0.0,1440,0,9324.7,77011,,,late gated branch driven from one level higher and a third ECO round; flat skew 108.2 ps SS and 63.7 ps FF; flat +6.2/+27.8 ps SS; IR 1.69% VDD and 1.85% VSS
top_route_22,caliban_dsk,final,1.8,0.0,20.0,0.0,1440,0,9302.3,76709,,,non-leaf clock nets routed first without timing in the detailed route; 0 clock shapes off M6 and M7; whole sign-off not run
top_route_23,caliban_dsk,final,-12.3,-293.5,11.9,0.0,1850,0,9777.7,74043,,,pointer engine RTL 53b3872 and open abstracts; clock-first route without timing plus clock-net trials; 1 clock net left off M6-M7 after the ECO; not kept
top_route_24,caliban_dsk,final,3.7,0.0,20.1,0.0,1850,0,9875.0,75188,,,timing-driven route; stray clock nets routed again first without timing in 3 rounds: 6 to 5 to 4 nets; not kept
top_route_25,caliban_dsk,final,4.6,0.0,19.1,0.0,1850,0,9855.8,74958,,,"timing-driven route; stray clock nets routed again in trials (held to M6-M7 or with neighbours within 2-4 um torn out), one pass; check-rules 9 of 9 at the top"
top_m3_straps_1,caliban_dsk,final,-31.9,,20.0,,452,0,,75172,,,M3 straps replace the top's M5 straps (V3-V5 only under M6 straps); IR VDD 2.56% fails the 2% share; not kept
top_m3_straps_2,caliban_dsk,final,7.0,,20.0,,416,0,,71437,,,"M3 straps with 0.12 um M5 straps over them, no cuts to the rails; IR VDD 2.03% fails the 2% share (VSS 1.68%); not kept"
lane_release,deskew_lane,final,116.7,0.0,11.6,0.0,,0,1523.4,9621,61.5,,release build of 5c9702e from a clean checkout; SIGNOFF PASS under --release: setup +123.0 ps hold +11.6 ps; IR 0.90% VDD 0.88% VSS; check-rules 6 of 6
top_release,caliban_dsk,final,2.4,0.0,19.4,0.0,1850,0,9854.0,74959,,5886,"release build of 5c9702e from a clean checkout (make signoff 98 min); sign-off under --release 30 of 31 checks, record failed on the committed cell area; after the record run (0e6c0dc) SIGNOFF PASS under --release on the same build; setup +5.1 ps hold +17.2 ps; IR 1.43% VDD 1.92% VSS; flat +2.4/+26.8 ps SS; skew 100.7 ps SS 55.1 ps FF; check-rules 9 of 9"
one_build_lane,deskew_lane,final,116.7,0.0,11.6,0.0,,0,1523.4,9621,61.5,,one make signoff of fb88899 from a clean checkout (100 min with the top); SIGNOFF PASS under --release: setup +123 ps hold +12 ps (FF); IR 0.90%
one_build_top,caliban_dsk,final,2.4,0.0,19.4,0.0,1850,0,9854.0,74959,,6000,one make signoff of fb88899 from a clean checkout (100 min both levels); SIGNOFF PASS under --release at both levels with every own check; same layout as the release build
top_overflow_candidate,caliban_dsk,final,5.0,0.0,20.0,0.0,190,0,9851.2,73448,,,"candidate flow: M3 straps (2.7 um pairs in the centre) with M5 over them, word registers over the partition pins, density 0.45; first GR 209 tracks; sign-off setup -0.6 ps SS (clock gate enable) and flat clock spread 128.1 ps SS; IR VDD 1.44% VSS 1.29%; not in the flow"
top_gate_buffers_tree,caliban_dsk,final,-6.5,-22.3,20.0,0.0,,0,9947.5,73687,,,candidate with every buffer behind a clock gate moved beside its gate at the tree stage (92 buffers); the crossbar's gated registers came early; flat setup -2.6 ps SS and clock spread 120.8 ps SS; not taken
top_cut_resistance,caliban_dsk,final,5.0,0.0,20.0,0.0,190,0,9851.2,73448,,,candidate with the platform's via resistances set on the cut layers before the flow's extraction; the extracted parasitics came out byte for byte the same; not taken
top_gate_buffers_eco,caliban_dsk,final,0.0,0.0,20.0,0.0,190,0,9853.1,73472,,,candidate with the buffers of the two late clock gates moved beside their gates before the first ECO round; legal placement took them back 15 um; sign-off setup -4.2 ps SS; flat clock spread 135.0 ps SS; not taken
top_late_gates,caliban_dsk,final,5.5,0.0,20.0,0.0,190,0,9851.3,73308,,,candidate with the two late clock gates moved beside the buffer behind them before the first ECO round; sign-off (slack alone) setup +2.0 ps SS hold +17.0 ps FF; flat +6.0/+27.8 ps SS and +203.2/+7.8 ps FF; clock spread 112.3 ps SS 70.0 ps FF; taken into the flow (9486e5b)
top_late_gates_margin10,caliban_dsk,final,5.7,0.0,20.0,0.0,190,0,9850.3,73293,,,as top_late_gates with an ECO setup margin of 10 ps; sign-off (slack alone) setup +1.7 ps SS hold +16.9 ps FF; flat clock spread 111.8 ps SS; not taken
release_1_1_lane,deskew_lane,final,116.7,0.0,11.6,0.0,,0,1523.4,9621,61.5,,one make signoff of 125d9ab from a clean checkout (80 min with the top); SIGNOFF PASS under --release: setup +123.0 ps hold +11.6 ps (FF); IR 0.90% VDD 0.88% VSS; same layout as release 1.0
release_1_1_top,caliban_dsk,final,5.5,0.0,20.0,0.0,190,0,9851.3,73308,,4814,one make signoff of 125d9ab from a clean checkout (80 min both levels); SIGNOFF PASS under --release at both levels with every own check; sign-off setup +2.0 ps SS hold +17.0 ps FF; IR 1.43% VDD 1.72% VSS; flat +6.0/+27.8 ps SS +203.2/+7.8 ps FF; skew 112.3 ps SS 70.0 ps FF; first GR 209 tracks; release 1.1
lane_margins,deskew_lane,final,136.6,0.0,5.7,0.0,,0,1467.7,9109,61.0,,constraints read after the parasitics and hold repair of missed ends only; sign-off (whole run) setup +144.6 ps hold +4.5 ps FF; SIGNOFF PASS 28 passed
top_census_1,caliban_dsk,final,8.1,0.0,10.1,0.0,1062,0,10002.0,72734,,,constraints read after the parasitics; hold margins 8/9/10 ps and ECO setup 8 ps; 19716 hold buffers; first GR 1743; not taken
top_census_2,caliban_dsk,final,-0.3,-0.3,10.0,0.0,768,0,8824.0,61941,,,run 1 with hold repair of missed ends only and scan runs by clock branch; 7905 hold buffers; first GR 1313; not taken
top_census_3,caliban_dsk,final,6.4,0.0,5.1,0.0,791,0,8904.0,60509,,,margins 5/5/5 ps and ECO setup 6 ps; 6911 hold buffers; sign-off setup -2.8 ps SS; flat skew 172.1 ps SS and hold -5.8 ps FF; not taken
top_census_4,caliban_dsk,final,5.8,0.0,4.1,0.0,165,0,8677.4,60758,,,partition clock pin buffers and gate hoist guarded by an estimate; sign-off hold -4.0 ps FF; flat skew 193.7 ps SS; not taken
top_census_4b,caliban_dsk,final,0.8,0.0,4.9,0.0,636,0,9166.8,63617,,,gate hoist judged on the re-estimated tree; 10366 hold buffers; sign-off setup -2.3 ps SS; flat skew 111.8 ps; flat hold -1.4 ps FF; not taken
top_census_5,caliban_dsk,final,8.4,0.0,5.2,0.0,1058,0,8854.1,60117,,,run 4 with middle stages in bands of the strip's height; first GR 1310 all in the centre; not taken
top_census_7,caliban_dsk,final,2.9,0.0,5.1,0.0,130,0,9334.2,66105,,,run 4 with signal wires estimated as M4 and M5 in placement and at the tree; 8893 hold buffers; not taken (area)
top_census_8,caliban_dsk,place,,,,,,,,,,,middle regions 46 and 60 um wide; legal placement failed (2542 sites short); not taken
top_census_9,caliban_dsk,final,-15.3,-281.7,6.3,0.0,169,0,9007.1,61674,,,run 4b with no hold margin before routing and 8 ps in the ECO; 8423 hold buffers; a clock net routed again after the last ECO round; not taken
top_census_10,caliban_dsk,final,0.8,0.0,7.7,0.0,636,0,9191.6,63933,,,run 4b with ECO hold margin 8 ps and clock strays routed in each round; 10682 hold buffers; sign-off setup -2.4 ps SS; flat pass; not taken
top_census_11,caliban_dsk,final,-7.5,-197.5,7.8,0.0,169,0,9008.4,61685,,,run 9 with clock strays routed in each round; not taken
top_census_12,caliban_dsk,final,-10.3,-346.4,7.6,0.0,169,0,9007.8,61676,,,run 11 with registers and tree cells held in place in the ECO; not taken
top_census_13,caliban_dsk,final,0.8,0.0,7.7,0.0,636,0,9191.7,63935,,,run 10 with the ECO's area price at 30; same ECO as run 10; not taken
top_census_14,caliban_dsk,final,1.2,0.0,7.7,0.0,636,0,9191.6,63935,,,run 13 with ECO setup repair allowed to swap pins and rebuild logic; sign-off setup -2.3 ps SS; not taken
top_census_15,caliban_dsk,final,9.0,0.0,8.1,0.0,91,0,9866.8,67770,,,run 14 with middle stages three quarters of the way to the centre; 7991 hold buffers; not taken (area)
top_census_16,caliban_dsk,final,6.9,0.0,8.1,0.0,190,0,9089.8,63484,,,run 14 with the control middle stages in a band on the centre's side; 9099 hold buffers; sign-off slack 36 of 36; flat SS +7.8/+21.2 ps FF +220.7/+8.1 ps; skew 82.1 ps SS; first GR 234; layout of release 1.2
release_1_2_lane,deskew_lane,final,136.6,0.0,5.7,0.0,,0,1467.7,9109,61.0,,one make signoff of be465cc from a clean checkout (99 min with the top); SIGNOFF PASS under --release 29 passed: setup +144.6 ps hold +4.5 ps; IR 0.90% VDD 0.88% VSS; power 37.67 mW
release_1_2_top,caliban_dsk,final,6.9,0.0,8.1,0.0,190,0,9089.8,63484,,5926,one make signoff of be465cc from a clean checkout; SIGNOFF FAIL under --release 30 passed failed ir (VSS 2.07% against 2% at the member inputs' hold buffers in the south strip); setup +1.6 ps hold +1.0 ps; VDD 1.67%; power 363.8 mW (own 62.4); flat SS +7.8/+21.2 FF +220.7/+8.1 ps; skew 82.1/52.6 ps; every own check passed; first GR 234
top_strip_grid_trial,caliban_dsk,final,,,,,,,,,,,"release 1.2 build's final top with three M6 pairs in the south strip added to a copy of the database; static drop solved again with the same instance power: VSS 1.60% (strip 1.54%), VDD 1.67% (runs/release_1_2_closure.rst)"
top_place_rc09,caliban_dsk,global_route,-6.1,-9.0,5.2,0.0,107,,9178.0,62332,,,"25b3e47 with global placement's routability target 0.9; first GR 108; not taken (runs/release_1_2_closure.rst, Table 2)"
top_place_rc095,caliban_dsk,global_route,-65.7,-51977.6,5.2,0.0,155,,9095.2,61912,,,25b3e47 with routability target 0.95; first GR 191; not taken
top_place_rc09_x3,caliban_dsk,global_route,-30.0,-14060.7,5.2,0.0,141,,9264.1,64254,,,25b3e47 with routability target 0.9 and inflation exponent 3; first GR 145; not taken
top_place_rc085,caliban_dsk,global_route,-108.6,-112462.8,5.2,0.0,144,,8259.5,62999,,,25b3e47 with routability target 0.85; first GR 178; not taken
top_place_rc09_grt0,caliban_dsk,global_route,-61.6,-75463.8,5.2,0.0,81,,9384.5,63555,,,top_place_rc09 with global routes that ignore timing (critical nets 0%); first GR 129; not taken
top_eco_margin10,caliban_dsk,final,-1.0,-2.3,8.1,0.0,,0,9058.7,64186,,,25b3e47 layout with the ECO setup margin at 10 ps on the router's extraction; the repair only resized crossbar cells after round 1; not taken
top_eco_open_extract,caliban_dsk,final,4.0,0.0,8.1,0.0,205,0,9146.4,65579,,,25b3e47 layout with the ECO rounds and final timing on the open extractor's parasitics (vias at the platform's resistance); sign-off slack 36 of 36: setup +4.2 ps hold +8.1 ps; taken as 421c60d
release_1_2b_top,caliban_dsk,final,5.2,0.0,7.6,0.0,205,0,9166.4,65756,,,"one make signoff of 25b3e47 (three M6 pairs in the south strip) from a clean checkout; partition SIGNOFF PASS; top SIGNOFF FAIL under --release 30 passed failed slack: setup -3.1 ps at a crossbar clock gate's enable (flow +5.2 ps); IR 1.68% VDD 1.71% VSS passed; flat SS +5.4/+17.4 ps; skew 108.2 ps SS; first GR 259; not a release"
release_1_2c_lane,deskew_lane,final,136.6,0.0,5.7,0.0,,0,1467.7,9109,61.0,,"one make signoff of 57c13f6 from a clean checkout (80 min with the top); SIGNOFF PASS under --release 29 passed: setup +144.6 ps hold +4.5 ps; IR 0.90% VDD 0.88% VSS; power 37.67 mW"
release_1_2c_top,caliban_dsk,final,4.0,0.0,8.1,0.0,205,0,9146.4,65579,,4777,"one make signoff of 57c13f6 from a clean checkout; SIGNOFF PASS under --release 31 passed: setup +4.2 ps hold +8.1 ps; IR 1.68% VDD 1.71% VSS; power 364.0 mW (own 62.6); flat SS +4.2/+20.8 FF +232.4/+8.1 ps; skew 111.1/64.3 ps; 8979 hold buffers; every own check passed; first GR 259; release 1.2"
top_engine_1,caliban_dsk,final,-11.5,-30.5,7.5,0.0,,0,8858.2,61302,,,"49a1bb8 (engine faults mended): setup missed at u_engine.count_many from a status word flag through the 10-bit count adder; not taken"
top_engine_2,caliban_dsk,final,-2.9,-21.2,8.0,0.0,,0,8992.6,64098,,,"0d4b049 (count, missed and naming flags ahead of the late flags): setup missed from a partition's release error through the drop test into the writer's job registers; not taken"
top_engine_3,caliban_dsk,final,-5.4,-9.6,3.8,0.0,,0,9000.5,64111,,,"acc2b75 (admission end without the drop test): setup missed from the pending settings through the bank checks into the commit result; not taken"
top_engine_4,caliban_dsk,final,18.5,0.0,8.1,0.0,207,0,8999.2,62051,,,"96f5b42 (bank check registered): sign-off slack setup +24.4 ps, hold -5.6 ps in shift mode at FF from rst_n into the core reset pipelines; first GR 247"
top_engine_5,caliban_dsk,final,18.5,0.0,8.1,0.0,207,0,9000.0,62061,,,"f4bc6a3 (test-mode hold of the reset bypass in the last ECO round, 10 buffers): sign-off slack 36 of 36, setup +24.4 ps, hold +8.1 ps"
release_1_3_lane,deskew_lane,final,136.6,0.0,5.7,0.0,,0,1467.7,9109,61.0,,"one make signoff of f536fff from a clean checkout (90 min with the top); SIGNOFF PASS under --release 29 passed: setup +144.6 ps hold +4.5 ps; IR 0.90% VDD 0.88% VSS; power 37.67 mW; partition unchanged from release 1.2"
release_1_3_top,caliban_dsk,final,18.5,0.0,8.1,0.0,207,0,9000.0,62061,,5410,"one make signoff of f536fff from a clean checkout; SIGNOFF PASS under --release 31 passed: setup +24.4 ps hold +8.1 ps; IR 1.74% VDD 1.69% VSS; power 364.6 mW (own 63.2); flat SS +24.4/+15.2 FF +204.7/+6.9 ps; skew 112.3/74.2 ps; 6238 hold buffers; every own check passed; first GR 247; release 1.3"
