name,figure,value
vertex_selector,bench_decision_latency,175
vertex_selector,bench_pair_rate,1000
vertex_selector,cell_area_um2,740228
vertex_selector,core_area_um2,2.44859e+06
vertex_selector,die_area_um2,2.52141e+06
vertex_selector,excepted_endpoints,22447
vertex_selector,exceptions,17
vertex_selector,hold_slack_ns,0.093708
vertex_selector,max_delays_ns,48.317
vertex_selector,period_ns,8.317
vertex_selector,power_mw,38.7817
vertex_selector,setup_slack_ns,0.369194
vertex_selector,synth_cells,32591
vertex_selector,timed_endpoints,35322
vertex_selector,wire_length_um,2.28677e+06
vertex_selector_compact,bench_decision_latency,175
vertex_selector_compact,bench_pair_rate,1000
vertex_selector_compact,cell_area_um2,755692
vertex_selector_compact,core_area_um2,2.00647e+06
vertex_selector_compact,die_area_um2,2.07244e+06
vertex_selector_compact,excepted_endpoints,22705
vertex_selector_compact,exceptions,17
vertex_selector_compact,hold_slack_ns,0.08785
vertex_selector_compact,max_delays_ns,48.317
vertex_selector_compact,period_ns,8.317
vertex_selector_compact,power_mw,38.6859
vertex_selector_compact,setup_slack_ns,0.171159
vertex_selector_compact,synth_cells,32786
vertex_selector_compact,timed_endpoints,35666
vertex_selector_compact,wire_length_um,2.36427e+06
vertex_selector_deep,bench_decision_latency,175
vertex_selector_deep,bench_pair_rate,1000
vertex_selector_deep,cell_area_um2,833583
vertex_selector_deep,core_area_um2,2.44621e+06
vertex_selector_deep,die_area_um2,2.51899e+06
vertex_selector_deep,excepted_endpoints,25422
vertex_selector_deep,exceptions,17
vertex_selector_deep,hold_slack_ns,0.093082
vertex_selector_deep,max_delays_ns,48.317
vertex_selector_deep,period_ns,8.317
vertex_selector_deep,power_mw,36.204
vertex_selector_deep,setup_slack_ns,0.484576
vertex_selector_deep,synth_cells,36249
vertex_selector_deep,timed_endpoints,40033
vertex_selector_deep,wire_length_um,2.64302e+06
vertex_selector_eco,bench_decision_latency,175
vertex_selector_eco,bench_pair_rate,1000
vertex_selector_eco,cell_area_um2,754821
vertex_selector_eco,core_area_um2,2.44859e+06
vertex_selector_eco,die_area_um2,2.52141e+06
vertex_selector_eco,excepted_endpoints,22705
vertex_selector_eco,exceptions,17
vertex_selector_eco,hold_slack_ns,0.042432
vertex_selector_eco,max_delays_ns,48.317
vertex_selector_eco,period_ns,8.317
vertex_selector_eco,power_mw,38.824
vertex_selector_eco,setup_slack_ns,0.365121
vertex_selector_eco,synth_cells,32702
vertex_selector_eco,timed_endpoints,35666
vertex_selector_eco,wire_length_um,2.36281e+06
vertex_selector_fast,bench_decision_latency,175
vertex_selector_fast,bench_pair_rate,1000
vertex_selector_fast,cell_area_um2,770790
vertex_selector_fast,core_area_um2,2.00647e+06
vertex_selector_fast,die_area_um2,2.07244e+06
vertex_selector_fast,excepted_endpoints,22990
vertex_selector_fast,exceptions,17
vertex_selector_fast,hold_slack_ns,0.097161
vertex_selector_fast,max_delays_ns,47.128
vertex_selector_fast,period_ns,7.128
vertex_selector_fast,power_mw,39.3783
vertex_selector_fast,setup_slack_ns,0.115683
vertex_selector_fast,synth_cells,34234
vertex_selector_fast,timed_endpoints,36075
vertex_selector_fast,wire_length_um,2.43567e+06
vertex_selector_lowpower,bench_decision_latency,175
vertex_selector_lowpower,bench_pair_rate,1000
vertex_selector_lowpower,cell_area_um2,743819
vertex_selector_lowpower,core_area_um2,2.00647e+06
vertex_selector_lowpower,die_area_um2,2.07244e+06
vertex_selector_lowpower,excepted_endpoints,22876
vertex_selector_lowpower,exceptions,17
vertex_selector_lowpower,hold_slack_ns,0.099645
vertex_selector_lowpower,max_delays_ns,48.317
vertex_selector_lowpower,period_ns,8.317
vertex_selector_lowpower,power_mw,32.7367
vertex_selector_lowpower,setup_slack_ns,0.293483
vertex_selector_lowpower,synth_cells,33654
vertex_selector_lowpower,timed_endpoints,35891
vertex_selector_lowpower,wire_length_um,2.37098e+06
vertex_selector_metal,bench_decision_latency,175
vertex_selector_metal,bench_pair_rate,1000
vertex_selector_metal,cell_area_um2,754821
vertex_selector_metal,core_area_um2,2.44859e+06
vertex_selector_metal,die_area_um2,2.52141e+06
vertex_selector_metal,excepted_endpoints,22705
vertex_selector_metal,exceptions,17
vertex_selector_metal,hold_slack_ns,0.042433
vertex_selector_metal,max_delays_ns,48.317
vertex_selector_metal,period_ns,8.317
vertex_selector_metal,power_mw,38.8256
vertex_selector_metal,setup_slack_ns,0.365111
vertex_selector_metal,synth_cells,32786
vertex_selector_metal,timed_endpoints,35666
vertex_selector_metal,wire_length_um,2.36384e+06
