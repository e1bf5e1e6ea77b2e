name,figure,value
malanga_ewa,bench_bypass_latency_cycles,2
malanga_ewa,bench_cycles_per_pixel,6
malanga_ewa,bench_latency_cycles,23
malanga_ewa,cell_area_um2,435359
malanga_ewa,core_area_um2,6.25729e+06
malanga_ewa,die_area_um2,6.69577e+06
malanga_ewa,excepted_endpoints,923
malanga_ewa,exceptions,11
malanga_ewa,hold_slack_ns,0.112133
malanga_ewa,max_delays_ns,12.35
malanga_ewa,period_ns,12.35
malanga_ewa,power_mw,133.976
malanga_ewa,setup_slack_ns,0.616339
malanga_ewa,synth_cells,38226
malanga_ewa,timed_endpoints,25743
malanga_ewa,wire_length_um,2.42499e+06
