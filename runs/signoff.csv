name,figure,value
caqueta_dsp,bench_cycles,1639
caqueta_dsp,bench_fir_cycles_per_output,8
caqueta_dsp,bench_forward_latency_cycles,3
caqueta_dsp,bench_idle_end_ns,1997.5
caqueta_dsp,bench_idle_start_ns,1433.75
caqueta_dsp,bench_load_end_ns,1375
caqueta_dsp,bench_load_start_ns,346.25
caqueta_dsp,cell_area_um2,7634.47
caqueta_dsp,core_area_um2,18641.1
caqueta_dsp,die_area_um2,19240.8
caqueta_dsp,excepted_endpoints,10
caqueta_dsp,exceptions,8
caqueta_dsp,hold_slack_ns,0.011703
caqueta_dsp,max_delays_ns,11.25
caqueta_dsp,period_ns,1.25
caqueta_dsp,power_mw,24.1716
caqueta_dsp,setup_slack_ns,0.03823
caqueta_dsp,synth_cells,46786
caqueta_dsp,timed_endpoints,31289
caqueta_dsp,wire_length_um,400071
