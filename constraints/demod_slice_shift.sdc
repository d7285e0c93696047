# scan shift mode
# every scan flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds the reset inactive while it shifts
set_case_analysis 1 [get_ports core_rst_n]

source [file join [file dirname [info script]] demod_slice_test.sdc]
