name,figure,value
vertex_selector,bench_decision_latency,175
vertex_selector,bench_pair_rate,1000
vertex_selector,cell_area_um2,748845
vertex_selector,core_area_um2,2.44859e+06
vertex_selector,die_area_um2,2.52141e+06
vertex_selector,excepted_endpoints,2998
vertex_selector,exceptions,16
vertex_selector,hold_slack_ns,0.08735
vertex_selector,max_delays_ns,8.317
vertex_selector,period_ns,8.317
vertex_selector,power_mw,38.6618
vertex_selector,setup_slack_ns,0.203074
vertex_selector,synth_cells,32591
vertex_selector,timed_endpoints,28497
vertex_selector,wire_length_um,2.32525e+06
