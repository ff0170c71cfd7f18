name,figure,value
caliban_dsk,bench_latency_cycles,12
caliban_dsk,bench_words_per_16_cycles,15
caliban_dsk,cell_area_um2,8999.97
caliban_dsk,core_area_um2,211422
caliban_dsk,die_area_um2,213591
caliban_dsk,excepted_endpoints,1966
caliban_dsk,exceptions,33
caliban_dsk,hold_slack_ns,0.008092
caliban_dsk,max_delays_ns,12.127
caliban_dsk,period_ns,0.709
caliban_dsk,power_mw,364.626
caliban_dsk,setup_slack_ns,0.024427
caliban_dsk,synth_cells,30853
caliban_dsk,timed_endpoints,44938
caliban_dsk,wire_length_um,1.56776e+06
deskew_lane,bench_latency_cycles,12
deskew_lane,bench_words_per_16_cycles,15
deskew_lane,cell_area_um2,1467.65
deskew_lane,core_area_um2,11694.8
deskew_lane,die_area_um2,12069.8
deskew_lane,excepted_endpoints,0
deskew_lane,exceptions,4
deskew_lane,hold_slack_ns,0.0045
deskew_lane,period_ns,0.709
deskew_lane,power_mw,37.6729
deskew_lane,setup_slack_ns,0.144586
deskew_lane,synth_cells,5691
deskew_lane,timed_endpoints,12018
deskew_lane,wire_length_um,77418.2
