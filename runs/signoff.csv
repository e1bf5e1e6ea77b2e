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
malanga_ewa_eco,bench_bypass_latency_cycles,2
malanga_ewa_eco,bench_cycles_per_pixel,6
malanga_ewa_eco,bench_latency_cycles,23
malanga_ewa_eco,cell_area_um2,437307
malanga_ewa_eco,core_area_um2,6.25729e+06
malanga_ewa_eco,die_area_um2,6.69577e+06
malanga_ewa_eco,excepted_endpoints,919
malanga_ewa_eco,exceptions,11
malanga_ewa_eco,hold_slack_ns,0.098771
malanga_ewa_eco,max_delays_ns,12.35
malanga_ewa_eco,period_ns,12.35
malanga_ewa_eco,power_mw,135.493
malanga_ewa_eco,setup_slack_ns,0.731216
malanga_ewa_eco,synth_cells,37882
malanga_ewa_eco,timed_endpoints,25685
malanga_ewa_eco,wire_length_um,2.45497e+06
