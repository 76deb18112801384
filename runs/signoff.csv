name,figure,value
cve_lane,bench_cycles,38002
cve_lane,bench_page_cycles,4531
cve_lane,cell_area_um2,4324.47
cve_lane,core_area_um2,14184.7
cve_lane,die_area_um2,14714.9
cve_lane,excepted_endpoints,0
cve_lane,exceptions,4
cve_lane,hold_slack_ns,0.00587
cve_lane,period_ns,1.176
cve_lane,power_mw,47.835
cve_lane,setup_slack_ns,0.081142
cve_lane,synth_cells,28081
cve_lane,timed_endpoints,21248
cve_lane,wire_length_um,161632
cve_top,bench_cycles,38002
cve_top,bench_page_cycles,4531
cve_top,cell_area_um2,2109.78
cve_top,core_area_um2,90999.1
cve_top,die_area_um2,92394.5
cve_top,excepted_endpoints,1046
cve_top,exceptions,24
cve_top,hold_slack_ns,0.00342
cve_top,max_delays_ns,11.176
cve_top,period_ns,1.176
cve_top,power_mw,255.379
cve_top,setup_slack_ns,0.038431
cve_top,synth_cells,9096
cve_top,timed_endpoints,14667
cve_top,wire_length_um,230799
