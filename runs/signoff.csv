name,figure,value
acl_part,bench_latency_cycles,12
acl_part,bench_lookups_per_cycle,1
acl_part,cell_area_um2,2575.15
acl_part,core_area_um2,20429.7
acl_part,die_area_um2,20995.2
acl_part,excepted_endpoints,0
acl_part,exceptions,4
acl_part,hold_slack_ns,0.003038
acl_part,period_ns,0.952
acl_part,power_mw,53.1432
acl_part,setup_slack_ns,0.023305
acl_part,synth_cells,12123
acl_part,timed_endpoints,13792
acl_part,wire_length_um,124303
