name,figure,value
azulene_cce,bench_egress_flits_per_kcycle,1000
azulene_cce,bench_forward_latency_cycles,9
azulene_cce,cell_area_um2,6228.3
azulene_cce,core_area_um2,99818.4
azulene_cce,die_area_um2,99856
azulene_cce,die_aspect,4
azulene_cce,excepted_endpoints,366
azulene_cce,exceptions,17
azulene_cce,hold_slack_ns,0.007694
azulene_cce,max_delays_ns,15.943
azulene_cce,period_ns,0.943
azulene_cce,power_mw,145.975
azulene_cce,setup_slack_ns,-0.011682
azulene_cce,synth_cells,24592
azulene_cce,timed_endpoints,33732
azulene_cce,wire_length_um,333086
cce_sched,bench_egress_flits_per_kcycle,1000
cce_sched,bench_forward_latency_cycles,9
cce_sched,cell_area_um2,8100.23
cce_sched,core_area_um2,17231.5
cce_sched,die_area_um2,17835.8
cce_sched,excepted_endpoints,0
cce_sched,exceptions,2
cce_sched,hold_slack_ns,0.002177
cce_sched,period_ns,0.943
cce_sched,power_mw,24.2371
cce_sched,setup_slack_ns,-0.014962
cce_sched,synth_cells,43624
cce_sched,timed_endpoints,42317
cce_sched,wire_length_um,506442
cce_slice,bench_egress_flits_per_kcycle,1000
cce_slice,bench_forward_latency_cycles,9
cce_slice,cell_area_um2,2083.44
cce_slice,core_area_um2,14141
cce_slice,die_area_um2,14691.9
cce_slice,excepted_endpoints,0
cce_slice,exceptions,2
cce_slice,hold_slack_ns,-0.0058
cce_slice,period_ns,0.943
cce_slice,power_mw,27.2024
cce_slice,setup_slack_ns,-0.011709
cce_slice,synth_cells,7435
cce_slice,timed_endpoints,15816
cce_slice,wire_length_um,282429
