name,figure,value
cmp_chain,cell_area_um2,2970.16
cmp_chain,core_area_um2,18712.3
cmp_chain,die_area_um2,19338
cmp_chain,excepted_endpoints,0
cmp_chain,exceptions,2
cmp_chain,hold_slack_ns,0.010444
cmp_chain,period_ns,0.938
cmp_chain,power_mw,55.1425
cmp_chain,setup_slack_ns,0.006742
cmp_chain,synth_cells,19707
cmp_chain,timed_endpoints,12152
cmp_chain,wire_length_um,331076
cmp_chain-eco,cell_area_um2,2991.79
cmp_chain-eco,core_area_um2,18712.3
cmp_chain-eco,die_area_um2,19338
cmp_chain-eco,excepted_endpoints,0
cmp_chain-eco,exceptions,2
cmp_chain-eco,hold_slack_ns,0.010388
cmp_chain-eco,period_ns,0.938
cmp_chain-eco,power_mw,55.2453
cmp_chain-eco,setup_slack_ns,0.001897
cmp_chain-eco,synth_cells,19422
cmp_chain-eco,timed_endpoints,12240
cmp_chain-eco,wire_length_um,334127
cmp_lane,bench_bytes_per_cycle,6.43
cmp_lane,bench_cycles,40772
cmp_lane,cell_area_um2,8551.96
cmp_lane,core_area_um2,20599.6
cmp_lane,die_area_um2,21242
cmp_lane,excepted_endpoints,0
cmp_lane,exceptions,2
cmp_lane,hold_slack_ns,0.010351
cmp_lane,period_ns,0.938
cmp_lane,power_mw,107.671
cmp_lane,setup_slack_ns,0.008634
cmp_lane,synth_cells,55610
cmp_lane,timed_endpoints,35242
cmp_lane,wire_length_um,655921
cmp_top,bench_bytes_per_cycle,6.43
cmp_top,bench_cycles,40772
cmp_top,cell_area_um2,4878.21
cmp_top,core_area_um2,145334
cmp_top,die_area_um2,147085
cmp_top,excepted_endpoints,18
cmp_top,exceptions,7
cmp_top,hold_slack_ns,0.008929
cmp_top,max_delays_ns,0.938
cmp_top,period_ns,0.938
cmp_top,power_mw,508.977
cmp_top,setup_slack_ns,0.031546
cmp_top,synth_cells,24322
cmp_top,timed_endpoints,25528
cmp_top,wire_length_um,465181
cmp_top-eco,bench_bytes_per_cycle,6.434
cmp_top-eco,bench_cycles,40743
cmp_top-eco,cell_area_um2,4886.78
cmp_top-eco,core_area_um2,145334
cmp_top-eco,die_area_um2,147085
cmp_top-eco,excepted_endpoints,18
cmp_top-eco,exceptions,7
cmp_top-eco,hold_slack_ns,0.008549
cmp_top-eco,max_delays_ns,0.938
cmp_top-eco,period_ns,0.938
cmp_top-eco,power_mw,509.093
cmp_top-eco,setup_slack_ns,0.030733
cmp_top-eco,synth_cells,24382
cmp_top-eco,timed_endpoints,25560
cmp_top-eco,wire_length_um,465933
