name,figure,value
demod,bench_channel_ksps,10793
demod,bench_load_end_ns,526875
demod,bench_load_start_ns,6209
demod,bench_switch_cycles,77
demod,cell_area_um2,326959
demod,core_area_um2,8.43971e+06
demod,die_area_um2,8.5541e+06
demod,excepted_endpoints,1972
demod,exceptions,16
demod,hold_slack_ns,0.116926
demod,max_delays_ns,18.51
demod,period_ns,8.51
demod,power_mw,107.487
demod,setup_slack_ns,0.990511
demod,synth_cells,12001
demod,timed_endpoints,37201
demod,wire_length_um,1.25171e+06
demod_slice,bench_channel_ksps,10793
demod_slice,bench_load_end_ns,526875
demod_slice,bench_load_start_ns,6209
demod_slice,bench_switch_cycles,77
demod_slice,cell_area_um2,554435
demod_slice,core_area_um2,1.91853e+06
demod_slice,die_area_um2,1.94451e+06
demod_slice,excepted_endpoints,0
demod_slice,exceptions,11
demod_slice,hold_slack_ns,0.066342
demod_slice,period_ns,8.51
demod_slice,power_mw,20.8406
demod_slice,setup_slack_ns,0.655657
demod_slice,synth_cells,28590
demod_slice,timed_endpoints,51708
demod_slice,wire_length_um,2.17365e+06
