# scan capture mode
# every scan flop on its functional input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] demod_slice_test.sdc]

# reset
# the tester changes it like any other input
set_input_delay {*}[at_mean_arrival scan_clk] -max 20.0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports core_rst_n]
