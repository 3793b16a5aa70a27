name,figure,value
leeward_viu,bench_lanes_per_cycle,32
leeward_viu,bench_load_latency_cycles,1
leeward_viu,bench_macs_per_cycle,16
leeward_viu,bench_store_latency_cycles,5
leeward_viu,cell_area_um2,13951.4
leeward_viu,core_area_um2,26650.8
leeward_viu,die_area_um2,28088.8
leeward_viu,excepted_endpoints,8
leeward_viu,exceptions,3
leeward_viu,hold_slack_ns,0.00635
leeward_viu,max_delays_ns,0.909
leeward_viu,period_ns,0.909
leeward_viu,power_mw,146.294
leeward_viu,setup_slack_ns,0.034573
leeward_viu,synth_cells,84169
leeward_viu,timed_endpoints,75550
leeward_viu,wire_length_um,704128
