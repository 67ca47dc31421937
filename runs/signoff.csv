name,figure,value
limay_pce,bench_issue_cycles,15271
limay_pce,bench_map_cycles,2362
limay_pce,bench_map_entries,15271
limay_pce,cell_area_um2,10832.5
limay_pce,core_area_um2,36733.2
limay_pce,die_area_um2,37645.8
limay_pce,entry_rate,1
limay_pce,excepted_endpoints,4026
limay_pce,exceptions,20
limay_pce,hold_slack_ns,0.009915
limay_pce,max_delays_ns,15.909
limay_pce,period_ns,0.909
limay_pce,power_mw,80.7925
limay_pce,setup_slack_ns,0.021813
limay_pce,synth_cells,64517
limay_pce,timed_endpoints,55106
limay_pce,wire_length_um,555366
