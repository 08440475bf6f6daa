name,figure,value
rpe_slice,bench_pdu_cycles,266
rpe_slice,bench_pdu_cycles_k1,512
rpe_slice,bench_pdu_cycles_k2,266
rpe_slice,bench_power_from_ns,775
rpe_slice,bench_power_to_ns,7039
rpe_slice,bench_verdict_latency,6
rpe_slice,cell_area_um2,7032.59
rpe_slice,core_area_um2,35286.2
rpe_slice,die_area_um2,36114.4
rpe_slice,excepted_endpoints,6
rpe_slice,exceptions,11
rpe_slice,hold_slack_ns,8.2e-05
rpe_slice,max_delays_ns,5.4705
rpe_slice,period_ns,0.941
rpe_slice,power_mw,88.414
rpe_slice,setup_slack_ns,0.026875
rpe_slice,synth_cells,44692
rpe_slice,timed_endpoints,57076
rpe_slice,wire_length_um,468501
