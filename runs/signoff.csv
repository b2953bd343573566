name,figure,value
cmp_chain,bench_bytes_per_cycle,6.317
cmp_chain,bench_cycles,41501
cmp_chain,cell_area_um2,2945.51
cmp_chain,core_area_um2,18752.9
cmp_chain,die_area_um2,19379
cmp_chain,excepted_endpoints,0
cmp_chain,exceptions,2
cmp_chain,hold_slack_ns,0.003582
cmp_chain,period_ns,0.938
cmp_chain,power_mw,53.221
cmp_chain,setup_slack_ns,-0.009076
cmp_chain,synth_cells,19707
cmp_chain,timed_endpoints,12152
cmp_chain,wire_length_um,326487
cmp_lane,bench_bytes_per_cycle,6.317
cmp_lane,bench_cycles,41501
cmp_lane,cell_area_um2,8429.41
cmp_lane,core_area_um2,20648.5
cmp_lane,die_area_um2,21291.8
cmp_lane,excepted_endpoints,0
cmp_lane,exceptions,2
cmp_lane,hold_slack_ns,0.009331
cmp_lane,period_ns,0.938
cmp_lane,power_mw,109.345
cmp_lane,setup_slack_ns,-0.00876
cmp_lane,synth_cells,55477
cmp_lane,timed_endpoints,35202
cmp_lane,wire_length_um,650325
