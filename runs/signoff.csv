name,figure,value
leeward_viu,bench_lanes_per_cycle,32
leeward_viu,bench_load_latency_cycles,1
leeward_viu,bench_macs_per_cycle,16
leeward_viu,bench_store_latency_cycles,5
leeward_viu,cell_area_um2,15296
leeward_viu,core_area_um2,29151.2
leeward_viu,die_area_um2,30654.2
leeward_viu,excepted_endpoints,8
leeward_viu,exceptions,3
leeward_viu,hold_slack_ns,0.007232
leeward_viu,max_delays_ns,0.909
leeward_viu,period_ns,0.909
leeward_viu,power_mw,98.6736
leeward_viu,setup_slack_ns,0.025245
leeward_viu,synth_cells,90587
leeward_viu,timed_endpoints,89657
leeward_viu,wire_length_um,775056
