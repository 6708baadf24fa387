name,figure,value
pennon_hdr,bench_cycles,41649
pennon_hdr,bench_pixels_per_cycle,1
pennon_hdr,cell_area_um2,630800
pennon_hdr,core_area_um2,2.70012e+06
pennon_hdr,die_area_um2,2.79803e+06
pennon_hdr,excepted_endpoints,2262
pennon_hdr,exceptions,12
pennon_hdr,hold_slack_ns,0.09314
pennon_hdr,max_delays_ns,28.695
pennon_hdr,period_ns,8.695
pennon_hdr,power_mw,39.4762
pennon_hdr,setup_slack_ns,0.409795
pennon_hdr,synth_cells,41234
pennon_hdr,timed_endpoints,16672
pennon_hdr,wire_length_um,2.27118e+06
pennon_hdr_eco1,bench_cycles,41649
pennon_hdr_eco1,bench_pixels_per_cycle,1
pennon_hdr_eco1,cell_area_um2,624888
pennon_hdr_eco1,core_area_um2,2.70012e+06
pennon_hdr_eco1,die_area_um2,2.79803e+06
pennon_hdr_eco1,excepted_endpoints,2320
pennon_hdr_eco1,exceptions,12
pennon_hdr_eco1,hold_slack_ns,0.101053
pennon_hdr_eco1,max_delays_ns,28.695
pennon_hdr_eco1,period_ns,8.695
pennon_hdr_eco1,power_mw,39.6011
pennon_hdr_eco1,setup_slack_ns,0.421831
pennon_hdr_eco1,synth_cells,40894
pennon_hdr_eco1,timed_endpoints,16674
pennon_hdr_eco1,wire_length_um,2.39224e+06
pennon_hdr_eco2,bench_cycles,41649
pennon_hdr_eco2,bench_pixels_per_cycle,1
pennon_hdr_eco2,cell_area_um2,637869
pennon_hdr_eco2,core_area_um2,2.70012e+06
pennon_hdr_eco2,die_area_um2,2.79803e+06
pennon_hdr_eco2,excepted_endpoints,2320
pennon_hdr_eco2,exceptions,12
pennon_hdr_eco2,hold_slack_ns,0.101053
pennon_hdr_eco2,max_delays_ns,28.695
pennon_hdr_eco2,period_ns,8.695
pennon_hdr_eco2,power_mw,39.6089
pennon_hdr_eco2,setup_slack_ns,0.42176
pennon_hdr_eco2,synth_cells,40894
pennon_hdr_eco2,timed_endpoints,16674
pennon_hdr_eco2,wire_length_um,2.40149e+06
pennon_hdr_eco3,bench_cycles,41649
pennon_hdr_eco3,bench_pixels_per_cycle,1
pennon_hdr_eco3,cell_area_um2,637869
pennon_hdr_eco3,core_area_um2,2.70012e+06
pennon_hdr_eco3,die_area_um2,2.79803e+06
pennon_hdr_eco3,excepted_endpoints,2324
pennon_hdr_eco3,exceptions,12
pennon_hdr_eco3,hold_slack_ns,0.10105
pennon_hdr_eco3,max_delays_ns,28.695
pennon_hdr_eco3,period_ns,8.695
pennon_hdr_eco3,power_mw,39.6129
pennon_hdr_eco3,setup_slack_ns,0.421426
pennon_hdr_eco3,synth_cells,41009
pennon_hdr_eco3,timed_endpoints,16680
pennon_hdr_eco3,wire_length_um,2.40346e+06
