name,figure,value
acl_part,bench_latency_cycles,12
acl_part,bench_lookups_per_cycle,1
acl_part,cell_area_um2,2563.3
acl_part,core_area_um2,20429.7
acl_part,die_area_um2,20995.2
acl_part,excepted_endpoints,0
acl_part,exceptions,4
acl_part,hold_slack_ns,0.004491
acl_part,period_ns,0.952
acl_part,power_mw,53.148
acl_part,setup_slack_ns,0.04157
acl_part,synth_cells,12318
acl_part,timed_endpoints,13800
acl_part,wire_length_um,125129
acl_top,bench_latency_cycles,12
acl_top,bench_lookups_per_cycle,1
acl_top,cell_area_um2,3419.52
acl_top,core_area_um2,196650
acl_top,die_area_um2,197263
acl_top,excepted_endpoints,648
acl_top,exceptions,16
acl_top,hold_slack_ns,0.003694
acl_top,latency_spread_cycles,0
acl_top,lookups_per_ns,1.05042
acl_top,max_delays_ns,0.952
acl_top,period_ns,0.952
acl_top,power_mw,454.638
acl_top,setup_slack_ns,0.020861
acl_top,synth_cells,5913
acl_top,timed_endpoints,13148
acl_top,wire_length_um,703001
