name,figure,value
cmp_chain,bench_bytes_per_cycle,6.317
cmp_chain,bench_cycles,41501
cmp_chain,cell_area_um2,2913.58
cmp_chain,core_area_um2,18752.9
cmp_chain,die_area_um2,19379
cmp_chain,excepted_endpoints,0
cmp_chain,exceptions,2
cmp_chain,hold_slack_ns,0.001331
cmp_chain,period_ns,0.938
cmp_chain,power_mw,53.295
cmp_chain,setup_slack_ns,-0.036495
cmp_chain,synth_cells,19707
cmp_chain,timed_endpoints,12152
cmp_chain,wire_length_um,333512
