name,figure,value
sdvmux,bench_ingress_cycles_per_packet,47
sdvmux,bench_latency_cycles,14
sdvmux,cell_area_um2,1.8327e+06
sdvmux,core_area_um2,6.2965e+06
sdvmux,die_area_um2,6.83663e+06
sdvmux,excepted_endpoints,8510
sdvmux,exceptions,25
sdvmux,hold_slack_ns,0.098628
sdvmux,max_delays_ns,98.333
sdvmux,period_ns,8.333
sdvmux,power_mw,56.3536
sdvmux,setup_slack_ns,0.48481
sdvmux,synth_cells,68153
sdvmux,timed_endpoints,137003
sdvmux,wire_length_um,7.03144e+06
