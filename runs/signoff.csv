name,figure,value
cve_lane,bench_cycles,38002
cve_lane,bench_page_cycles,4531
cve_lane,cell_area_um2,4437.8604
cve_lane,core_area_um2,14184.7362
cve_lane,die_area_um2,14714.865
cve_lane,excepted_endpoints,0
cve_lane,exceptions,4
cve_lane,hold_slack_ns,0.008
cve_lane,period_ns,1.176
cve_lane,power_mw,47.733654
cve_lane,setup_slack_ns,0.0722
cve_lane,synth_cells,27180
cve_lane,timed_endpoints,20940
cve_lane,wire_length_um,159459.939
