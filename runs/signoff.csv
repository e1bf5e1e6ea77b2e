name,figure,value
malanga_ewa,bench_bypass_latency_cycles,2
malanga_ewa,bench_cycles_per_pixel,6
malanga_ewa,bench_latency_cycles,23
malanga_ewa,cell_area_um2,457978
malanga_ewa,core_area_um2,6.25729e+06
malanga_ewa,die_area_um2,6.69577e+06
malanga_ewa,excepted_endpoints,933
malanga_ewa,exceptions,11
malanga_ewa,hold_slack_ns,0.094232
malanga_ewa,max_delays_ns,12.35
malanga_ewa,period_ns,12.35
malanga_ewa,power_mw,105.979
malanga_ewa,setup_slack_ns,0.730214
malanga_ewa,synth_cells,39363
malanga_ewa,timed_endpoints,25746
malanga_ewa,wire_length_um,2.51464e+06
malanga_ewa_r8,bench_bypass_latency_cycles,2
malanga_ewa_r8,bench_cycles_per_pixel,6
malanga_ewa_r8,bench_latency_cycles,23
malanga_ewa_r8,cell_area_um2,488243
malanga_ewa_r8,core_area_um2,7.00366e+06
malanga_ewa_r8,die_area_um2,7.46747e+06
malanga_ewa_r8,excepted_endpoints,933
malanga_ewa_r8,exceptions,11
malanga_ewa_r8,hold_slack_ns,0.104259
malanga_ewa_r8,max_delays_ns,12.35
malanga_ewa_r8,period_ns,12.35
malanga_ewa_r8,power_mw,117.921
malanga_ewa_r8,setup_slack_ns,0.58294
malanga_ewa_r8,synth_cells,42008
malanga_ewa_r8,timed_endpoints,27866
malanga_ewa_r8,wire_length_um,2.79599e+06
