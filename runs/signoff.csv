name,figure,value
hzc,bench_draws_held_peak,16
hzc,bench_s2_pair_cycles,3
hzc,bench_test_rate,1
hzc,bench_update_rate,0.5
hzc,cell_area_um2,7554.41
hzc,core_area_um2,36280.5
hzc,die_area_um2,37968.8
hzc,excepted_endpoints,280
hzc,exceptions,21
hzc,hold_slack_ns,0.009776
hzc,max_delays_ns,4.909
hzc,period_ns,0.909
hzc,power_mw,56.0301
hzc,setup_slack_ns,0.013974
hzc,synth_cells,40651
hzc,timed_endpoints,42456
hzc,wire_length_um,320781
hzc_1200,bench_draws_held_peak,16
hzc_1200,bench_s2_pair_cycles,3
hzc_1200,bench_test_rate,1
hzc_1200,bench_update_rate,0.5
hzc_1200,cell_area_um2,7569.19
hzc_1200,core_area_um2,36280.5
hzc_1200,die_area_um2,37968.8
hzc_1200,excepted_endpoints,328
hzc_1200,exceptions,21
hzc_1200,hold_slack_ns,0.009802
hzc_1200,max_delays_ns,4.833
hzc_1200,period_ns,0.833
hzc_1200,power_mw,60.4799
hzc_1200,setup_slack_ns,0.003556
hzc_1200,synth_cells,40616
hzc_1200,timed_endpoints,42681
hzc_1200,wire_length_um,321681
hzc_1200_eco2,bench_draws_held_peak,16
hzc_1200_eco2,bench_s2_pair_cycles,3
hzc_1200_eco2,bench_test_rate,1
hzc_1200_eco2,bench_update_rate,0.5
hzc_1200_eco2,cell_area_um2,7571.63
hzc_1200_eco2,core_area_um2,36280.5
hzc_1200_eco2,die_area_um2,37968.8
hzc_1200_eco2,excepted_endpoints,328
hzc_1200_eco2,exceptions,21
hzc_1200_eco2,hold_slack_ns,0.010001
hzc_1200_eco2,max_delays_ns,4.833
hzc_1200_eco2,period_ns,0.833
hzc_1200_eco2,power_mw,60.4813
hzc_1200_eco2,setup_slack_ns,0.003278
hzc_1200_eco2,synth_cells,41281
hzc_1200_eco2,timed_endpoints,42681
hzc_1200_eco2,wire_length_um,321849
hzc_1200_eco3,bench_draws_held_peak,16
hzc_1200_eco3,bench_s2_pair_cycles,3
hzc_1200_eco3,bench_test_rate,1
hzc_1200_eco3,bench_update_rate,0.5
hzc_1200_eco3,cell_area_um2,7572.82
hzc_1200_eco3,core_area_um2,36280.5
hzc_1200_eco3,die_area_um2,37968.8
hzc_1200_eco3,excepted_endpoints,332
hzc_1200_eco3,exceptions,21
hzc_1200_eco3,hold_slack_ns,0.010012
hzc_1200_eco3,max_delays_ns,4.833
hzc_1200_eco3,period_ns,0.833
hzc_1200_eco3,power_mw,60.4878
hzc_1200_eco3,setup_slack_ns,0.003275
hzc_1200_eco3,synth_cells,40341
hzc_1200_eco3,timed_endpoints,42696
hzc_1200_eco3,wire_length_um,321863
hzc_eco1,bench_draws_held_peak,16
hzc_eco1,bench_s2_pair_cycles,3
hzc_eco1,bench_test_rate,1
hzc_eco1,bench_update_rate,0.5
hzc_eco1,cell_area_um2,7609.65
hzc_eco1,core_area_um2,36280.5
hzc_eco1,die_area_um2,37968.8
hzc_eco1,excepted_endpoints,328
hzc_eco1,exceptions,21
hzc_eco1,hold_slack_ns,0.010001
hzc_eco1,max_delays_ns,4.909
hzc_eco1,period_ns,0.909
hzc_eco1,power_mw,56.0017
hzc_eco1,setup_slack_ns,0.021108
hzc_eco1,synth_cells,40009
hzc_eco1,timed_endpoints,42681
hzc_eco1,wire_length_um,327615
hzc_eco2,bench_draws_held_peak,16
hzc_eco2,bench_s2_pair_cycles,3
hzc_eco2,bench_test_rate,1
hzc_eco2,bench_update_rate,0.5
hzc_eco2,cell_area_um2,7610.61
hzc_eco2,core_area_um2,36280.5
hzc_eco2,die_area_um2,37968.8
hzc_eco2,excepted_endpoints,328
hzc_eco2,exceptions,21
hzc_eco2,hold_slack_ns,0.010001
hzc_eco2,max_delays_ns,4.909
hzc_eco2,period_ns,0.909
hzc_eco2,power_mw,56.0019
hzc_eco2,setup_slack_ns,0.020654
hzc_eco2,synth_cells,41363
hzc_eco2,timed_endpoints,42681
hzc_eco2,wire_length_um,327730
hzc_eco3,bench_draws_held_peak,16
hzc_eco3,bench_s2_pair_cycles,3
hzc_eco3,bench_test_rate,1
hzc_eco3,bench_update_rate,0.5
hzc_eco3,cell_area_um2,7614.42
hzc_eco3,core_area_um2,36280.5
hzc_eco3,die_area_um2,37968.8
hzc_eco3,excepted_endpoints,332
hzc_eco3,exceptions,21
hzc_eco3,hold_slack_ns,0.010002
hzc_eco3,max_delays_ns,4.909
hzc_eco3,period_ns,0.909
hzc_eco3,power_mw,56.0821
hzc_eco3,setup_slack_ns,0.005903
hzc_eco3,synth_cells,40314
hzc_eco3,timed_endpoints,42696
hzc_eco3,wire_length_um,327427
