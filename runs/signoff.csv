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
