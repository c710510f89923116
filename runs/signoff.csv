name,figure,value
croaker_wge,bench_pass_overhead_cycles,37
croaker_wge,cell_area_um2,10696
croaker_wge,core_area_um2,52363.8
croaker_wge,die_area_um2,54400.3
croaker_wge,excepted_endpoints,300
croaker_wge,exceptions,15
croaker_wge,hold_slack_ns,0.007485
croaker_wge,max_delays_ns,42.2
croaker_wge,period_ns,1.25
croaker_wge,power_mw,70.0016
croaker_wge,setup_slack_ns,0.009747
croaker_wge,synth_cells,78501
croaker_wge,timed_endpoints,41132
croaker_wge,wire_length_um,487640
croaker_wge_eco1,bench_pass_overhead_cycles,37
croaker_wge_eco1,cell_area_um2,10664.3
croaker_wge_eco1,core_area_um2,52363.8
croaker_wge_eco1,die_area_um2,54400.3
croaker_wge_eco1,excepted_endpoints,300
croaker_wge_eco1,exceptions,15
croaker_wge_eco1,hold_slack_ns,0.009744
croaker_wge_eco1,max_delays_ns,42.2
croaker_wge_eco1,period_ns,1.25
croaker_wge_eco1,power_mw,70.324
croaker_wge_eco1,setup_slack_ns,0.010116
croaker_wge_eco1,synth_cells,78551
croaker_wge_eco1,timed_endpoints,41156
croaker_wge_eco1,wire_length_um,484553
