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
