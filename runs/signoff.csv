name,figure,value
demod,band_utilization_pct,72.7936
demod,bench_channel_ksps,11483
demod,bench_load_end_ns,495316
demod,bench_load_start_ns,5849
demod,bench_switch_cycles,77
demod,cell_area_um2,382437
demod,core_area_um2,8.43971e+06
demod,die_area_um2,8.5541e+06
demod,excepted_endpoints,1968
demod,exceptions,16
demod,hold_slack_ns,0.06866
demod,max_delays_ns,18
demod,period_ns,8
demod,power_mw,109.798
demod,setup_slack_ns,0
demod,synth_cells,15440
demod,timed_endpoints,37631
demod,wire_length_um,1.62559e+06
demod_slice,bench_channel_ksps,11483
demod_slice,bench_load_end_ns,495316
demod_slice,bench_load_start_ns,5849
demod_slice,bench_switch_cycles,77
demod_slice,cell_area_um2,556509
demod_slice,core_area_um2,1.91853e+06
demod_slice,die_area_um2,1.94451e+06
demod_slice,excepted_endpoints,0
demod_slice,exceptions,11
demod_slice,hold_slack_ns,0.063921
demod_slice,period_ns,8
demod_slice,power_mw,22.2835
demod_slice,setup_slack_ns,0.348935
demod_slice,synth_cells,28754
demod_slice,timed_endpoints,51719
demod_slice,wire_length_um,2.08128e+06
