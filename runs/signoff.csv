name,figure,value
deskew_lane,bench_latency_cycles,12
deskew_lane,bench_words_per_16_cycles,15
deskew_lane,cell_area_um2,1507.37
deskew_lane,core_area_um2,11694.8
deskew_lane,die_area_um2,12069.8
deskew_lane,excepted_endpoints,0
deskew_lane,exceptions,4
deskew_lane,hold_slack_ns,0.005437
deskew_lane,period_ns,0.709
deskew_lane,power_mw,38.0086
deskew_lane,setup_slack_ns,0.122841
deskew_lane,synth_cells,5691
deskew_lane,timed_endpoints,12018
deskew_lane,wire_length_um,78121.1
