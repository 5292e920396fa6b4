name,figure,value
caqueta_dsp,bench_cycles,1679
caqueta_dsp,bench_fir_cycles_per_output,8
caqueta_dsp,bench_forward_latency_cycles,3
caqueta_dsp,bench_idle_end_ns,2047.5
caqueta_dsp,bench_idle_start_ns,1483.75
caqueta_dsp,bench_load_end_ns,1425
caqueta_dsp,bench_load_start_ns,361.25
caqueta_dsp,cell_area_um2,7637.27
caqueta_dsp,core_area_um2,18641.1
caqueta_dsp,die_area_um2,19240.8
caqueta_dsp,excepted_endpoints,8
caqueta_dsp,exceptions,8
caqueta_dsp,hold_slack_ns,0.01364
caqueta_dsp,max_delays_ns,11.25
caqueta_dsp,period_ns,1.25
caqueta_dsp,power_mw,24.1793
caqueta_dsp,setup_slack_ns,0.045705
caqueta_dsp,synth_cells,46778
caqueta_dsp,timed_endpoints,31299
caqueta_dsp,wire_length_um,400255
caqueta_dsp-eco,bench_cycles,1679
caqueta_dsp-eco,bench_fir_cycles_per_output,8
caqueta_dsp-eco,bench_forward_latency_cycles,3
caqueta_dsp-eco,bench_idle_end_ns,2047.5
caqueta_dsp-eco,bench_idle_start_ns,1483.75
caqueta_dsp-eco,bench_load_end_ns,1425
caqueta_dsp-eco,bench_load_start_ns,361.25
caqueta_dsp-eco,cell_area_um2,7639.29
caqueta_dsp-eco,core_area_um2,18641.1
caqueta_dsp-eco,die_area_um2,19240.8
caqueta_dsp-eco,excepted_endpoints,8
caqueta_dsp-eco,exceptions,8
caqueta_dsp-eco,hold_slack_ns,0.01364
caqueta_dsp-eco,max_delays_ns,11.25
caqueta_dsp-eco,period_ns,1.25
caqueta_dsp-eco,power_mw,24.1809
caqueta_dsp-eco,setup_slack_ns,0.023902
caqueta_dsp-eco,synth_cells,46828
caqueta_dsp-eco,timed_endpoints,31303
caqueta_dsp-eco,wire_length_um,400537
caqueta_dsp_1g,bench_cycles,1679
caqueta_dsp_1g,bench_fir_cycles_per_output,8
caqueta_dsp_1g,bench_forward_latency_cycles,3
caqueta_dsp_1g,bench_idle_end_ns,1638
caqueta_dsp_1g,bench_idle_start_ns,1187
caqueta_dsp_1g,bench_load_end_ns,1140
caqueta_dsp_1g,bench_load_start_ns,289
caqueta_dsp_1g,cell_area_um2,7924.52
caqueta_dsp_1g,core_area_um2,18641.1
caqueta_dsp_1g,die_area_um2,19240.8
caqueta_dsp_1g,excepted_endpoints,8
caqueta_dsp_1g,exceptions,8
caqueta_dsp_1g,hold_slack_ns,0.014087
caqueta_dsp_1g,max_delays_ns,11
caqueta_dsp_1g,period_ns,1
caqueta_dsp_1g,power_mw,30.4207
caqueta_dsp_1g,setup_slack_ns,0.050898
caqueta_dsp_1g,synth_cells,47880
caqueta_dsp_1g,timed_endpoints,31303
caqueta_dsp_1g,wire_length_um,455278
caqueta_dsp_1g-eco,bench_cycles,1679
caqueta_dsp_1g-eco,bench_fir_cycles_per_output,8
caqueta_dsp_1g-eco,bench_forward_latency_cycles,3
caqueta_dsp_1g-eco,bench_idle_end_ns,1638
caqueta_dsp_1g-eco,bench_idle_start_ns,1187
caqueta_dsp_1g-eco,bench_load_end_ns,1140
caqueta_dsp_1g-eco,bench_load_start_ns,289
caqueta_dsp_1g-eco,cell_area_um2,7924.52
caqueta_dsp_1g-eco,core_area_um2,18641.1
caqueta_dsp_1g-eco,die_area_um2,19240.8
caqueta_dsp_1g-eco,excepted_endpoints,8
caqueta_dsp_1g-eco,exceptions,8
caqueta_dsp_1g-eco,hold_slack_ns,0.014087
caqueta_dsp_1g-eco,max_delays_ns,11
caqueta_dsp_1g-eco,period_ns,1
caqueta_dsp_1g-eco,power_mw,30.4222
caqueta_dsp_1g-eco,setup_slack_ns,0.049496
caqueta_dsp_1g-eco,synth_cells,47721
caqueta_dsp_1g-eco,timed_endpoints,31307
caqueta_dsp_1g-eco,wire_length_um,455561
caqueta_dsp_compact,bench_cycles,1679
caqueta_dsp_compact,bench_fir_cycles_per_output,8
caqueta_dsp_compact,bench_forward_latency_cycles,3
caqueta_dsp_compact,bench_idle_end_ns,2047.5
caqueta_dsp_compact,bench_idle_start_ns,1483.75
caqueta_dsp_compact,bench_load_end_ns,1425
caqueta_dsp_compact,bench_load_start_ns,361.25
caqueta_dsp_compact,cell_area_um2,7471.24
caqueta_dsp_compact,core_area_um2,14851
caqueta_dsp_compact,die_area_um2,15386.8
caqueta_dsp_compact,die_aspect,1.30089
caqueta_dsp_compact,excepted_endpoints,8
caqueta_dsp_compact,exceptions,8
caqueta_dsp_compact,hold_slack_ns,0.009974
caqueta_dsp_compact,max_delays_ns,11.25
caqueta_dsp_compact,period_ns,1.25
caqueta_dsp_compact,power_mw,22.911
caqueta_dsp_compact,setup_slack_ns,0.030786
caqueta_dsp_compact,standard_cell_power_mw,3.97596
caqueta_dsp_compact,synth_cells,45357
caqueta_dsp_compact,timed_endpoints,31435
caqueta_dsp_compact,wire_length_um,383151
caqueta_dsp_lp,bench_cycles,1679
caqueta_dsp_lp,bench_fir_cycles_per_output,8
caqueta_dsp_lp,bench_forward_latency_cycles,3
caqueta_dsp_lp,bench_idle_end_ns,2047.5
caqueta_dsp_lp,bench_idle_start_ns,1483.75
caqueta_dsp_lp,bench_load_end_ns,1425
caqueta_dsp_lp,bench_load_start_ns,361.25
caqueta_dsp_lp,cell_area_um2,7531.27
caqueta_dsp_lp,core_area_um2,18641.1
caqueta_dsp_lp,die_area_um2,19240.8
caqueta_dsp_lp,excepted_endpoints,8
caqueta_dsp_lp,exceptions,8
caqueta_dsp_lp,hold_slack_ns,0.010989
caqueta_dsp_lp,max_delays_ns,11.25
caqueta_dsp_lp,period_ns,1.25
caqueta_dsp_lp,power_mw,23.062
caqueta_dsp_lp,setup_slack_ns,0.031461
caqueta_dsp_lp,standard_cell_power_mw,4.12424
caqueta_dsp_lp,synth_cells,45357
caqueta_dsp_lp,timed_endpoints,31435
caqueta_dsp_lp,wire_length_um,452730
