# scan shift mode
# every clock root on scan_clk and every scan flop on its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the tester holds both resets inactive while it shifts
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports hresetn]

source [file join [file dirname [info script]] demod_test.sdc]
