name,figure,value
hzc,bench_s2_pair_cycles,3
hzc,bench_test_rate,1
hzc,bench_update_rate,0.5
hzc,cell_area_um2,7550.03
hzc,core_area_um2,35263.2
hzc,die_area_um2,36963
hzc,excepted_endpoints,280
hzc,exceptions,22
hzc,hold_slack_ns,0.009677
hzc,max_delays_ns,4.909
hzc,period_ns,0.909
hzc,power_mw,55.7954
hzc,setup_slack_ns,0.00825
hzc,synth_cells,40664
hzc,timed_endpoints,33906
hzc,wire_length_um,325762
