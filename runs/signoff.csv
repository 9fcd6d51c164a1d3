name,figure,value
hzc,bench_test_rate,1
hzc,bench_update_rate,0.5
hzc,cell_area_um2,7586.25
hzc,core_area_um2,36280.5
hzc,die_area_um2,37968.8
hzc,excepted_endpoints,280
hzc,exceptions,21
hzc,hold_slack_ns,0.009859
hzc,max_delays_ns,4.909
hzc,period_ns,0.909
hzc,power_mw,55.9577
hzc,setup_slack_ns,0.011199
hzc,synth_cells,40664
hzc,timed_endpoints,41891
hzc,wire_length_um,324430
