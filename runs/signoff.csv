name,figure,value
sdvmux,bench_ingress_cycles_per_packet,47
sdvmux,bench_latency_cycles,14
sdvmux,cell_area_um2,1.83518e+06
sdvmux,core_area_um2,6.2965e+06
sdvmux,die_area_um2,6.83663e+06
sdvmux,excepted_endpoints,8536
sdvmux,exceptions,25
sdvmux,hold_slack_ns,0.096864
sdvmux,max_delays_ns,98.333
sdvmux,period_ns,8.333
sdvmux,power_mw,57.9089
sdvmux,setup_slack_ns,0.615294
sdvmux,synth_cells,67967
sdvmux,timed_endpoints,137247
sdvmux,wire_length_um,7.24376e+06
sdvmux32,bench_ingress_cycles_per_packet,47
sdvmux32,bench_latency_cycles,14
sdvmux32,cell_area_um2,1.9447e+06
sdvmux32,core_area_um2,6.64487e+06
sdvmux32,die_area_um2,7.19914e+06
sdvmux32,excepted_endpoints,9048
sdvmux32,exceptions,25
sdvmux32,hold_slack_ns,0.094993
sdvmux32,max_delays_ns,98.333
sdvmux32,period_ns,8.333
sdvmux32,power_mw,59.5933
sdvmux32,setup_slack_ns,0.806741
sdvmux32,synth_cells,72006
sdvmux32,timed_endpoints,146339
sdvmux32,wire_length_um,7.57705e+06
