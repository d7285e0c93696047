name,figure,value
demod_slice,bench_channel_ksps,10793
demod_slice,bench_load_end_ns,526875
demod_slice,bench_load_start_ns,6209
demod_slice,bench_switch_cycles,77
demod_slice,cell_area_um2,512082
demod_slice,core_area_um2,1.91853e+06
demod_slice,die_area_um2,1.94451e+06
demod_slice,excepted_endpoints,0
demod_slice,exceptions,11
demod_slice,hold_slack_ns,0.094872
demod_slice,period_ns,8.51
demod_slice,power_mw,25.3547
demod_slice,setup_slack_ns,0.687382
demod_slice,synth_cells,25115
demod_slice,timed_endpoints,51188
demod_slice,wire_length_um,1.89366e+06
