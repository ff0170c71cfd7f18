run,level,stage,setup_slack_ps,setup_tns_ps,hold_slack_ps,hold_tns_ps,gr_overflow,router_drc,cell_area_um2,cells,utilization_pct,runtime_s,note
lane_synth_1,deskew_lane,synthesis,10.2,0.0,,,,,994.8,5695,,0.5,synthesis estimate; 2585 registers; 4 macros
lane_place_1,deskew_lane,place,130.0,0.0,15.1,0.0,0,,1244.6,6552,60.7,4,ideal clock; 4 chains stitched; outline 129.168 x 91.008 um
lane_place_2,deskew_lane,place,124.0,0.0,16.1,0.0,0,0,1243.2,6538,60.3,4,tap share in the outline: 130.032 x 91.008 um; trial route before the tree 0 router violations
