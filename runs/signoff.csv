name,figure,value
demod,bench_channel_ksps,10793
demod,bench_load_end_ns,526875
demod,bench_load_start_ns,6209
demod,bench_switch_cycles,77
demod,cell_area_um2,326028
demod,core_area_um2,8.43971e+06
demod,die_area_um2,8.5541e+06
demod,excepted_endpoints,1972
demod,exceptions,16
demod,hold_slack_ns,0.103009
demod,max_delays_ns,18.51
demod,period_ns,8.51
demod,power_mw,125.888
demod,setup_slack_ns,0.997852
demod,synth_cells,12001
demod,timed_endpoints,37201
demod,wire_length_um,1.22359e+06
demod_eco,bench_channel_ksps,10793
demod_eco,bench_load_end_ns,526875
demod_eco,bench_load_start_ns,6209
demod_eco,bench_switch_cycles,77
demod_eco,cell_area_um2,326028
demod_eco,core_area_um2,8.43971e+06
demod_eco,die_area_um2,8.5541e+06
demod_eco,excepted_endpoints,1972
demod_eco,exceptions,16
demod_eco,hold_slack_ns,0.103009
demod_eco,max_delays_ns,18.51
demod_eco,period_ns,8.51
demod_eco,power_mw,127.395
demod_eco,setup_slack_ns,0.997852
demod_eco,synth_cells,12001
demod_eco,timed_endpoints,37201
demod_eco,wire_length_um,1.22359e+06
demod_slice,bench_channel_ksps,10793
demod_slice,bench_load_end_ns,526875
demod_slice,bench_load_start_ns,6209
demod_slice,bench_switch_cycles,77
demod_slice,cell_area_um2,517064
demod_slice,core_area_um2,1.91853e+06
demod_slice,die_area_um2,1.94451e+06
demod_slice,excepted_endpoints,0
demod_slice,exceptions,11
demod_slice,hold_slack_ns,0.073808
demod_slice,period_ns,8.51
demod_slice,power_mw,25.4555
demod_slice,setup_slack_ns,0.80499
demod_slice,synth_cells,25291
demod_slice,timed_endpoints,51540
demod_slice,wire_length_um,1.94114e+06
demod_slice_eco,bench_channel_ksps,10793
demod_slice_eco,bench_load_end_ns,526875
demod_slice_eco,bench_load_start_ns,6209
demod_slice_eco,bench_switch_cycles,77
demod_slice_eco,cell_area_um2,527031
demod_slice_eco,core_area_um2,1.91853e+06
demod_slice_eco,die_area_um2,1.94451e+06
demod_slice_eco,excepted_endpoints,0
demod_slice_eco,exceptions,11
demod_slice_eco,hold_slack_ns,0.074807
demod_slice_eco,period_ns,8.51
demod_slice_eco,power_mw,25.8455
demod_slice_eco,setup_slack_ns,0.343624
demod_slice_eco,synth_cells,25588
demod_slice_eco,timed_endpoints,51540
demod_slice_eco,wire_length_um,1.99489e+06
