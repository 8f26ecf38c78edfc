name,figure,value
azulene_cce,bench_egress_flits_per_kcycle,1000
azulene_cce,bench_forward_latency_cycles,9
azulene_cce,cell_area_um2,6124.82
azulene_cce,core_area_um2,99818.4
azulene_cce,die_area_um2,99856
azulene_cce,die_aspect,4
azulene_cce,excepted_endpoints,366
azulene_cce,exceptions,17
azulene_cce,hold_slack_ns,0.00469
azulene_cce,max_delays_ns,15.943
azulene_cce,period_ns,0.943
azulene_cce,power_mw,148.859
azulene_cce,setup_slack_ns,0.02348
azulene_cce,synth_cells,26931
azulene_cce,timed_endpoints,35612
azulene_cce,wire_length_um,390055
cce_sched,bench_egress_flits_per_kcycle,1000
cce_sched,bench_forward_latency_cycles,9
cce_sched,cell_area_um2,8710.5
cce_sched,core_area_um2,18332.1
cce_sched,die_area_um2,18955.3
cce_sched,excepted_endpoints,0
cce_sched,exceptions,2
cce_sched,hold_slack_ns,0.009357
cce_sched,period_ns,0.943
cce_sched,power_mw,25.8544
cce_sched,setup_slack_ns,0.012107
cce_sched,synth_cells,48733
cce_sched,timed_endpoints,41155
cce_sched,wire_length_um,572688
cce_slice,bench_egress_flits_per_kcycle,1000
cce_slice,bench_forward_latency_cycles,9
cce_slice,cell_area_um2,2196.17
cce_slice,core_area_um2,14148.6
cce_slice,die_area_um2,14699.6
cce_slice,excepted_endpoints,0
cce_slice,exceptions,2
cce_slice,hold_slack_ns,0.007974
cce_slice,period_ns,0.943
cce_slice,power_mw,27.1402
cce_slice,setup_slack_ns,0.005898
cce_slice,synth_cells,7692
cce_slice,timed_endpoints,15832
cce_slice,wire_length_um,246096
