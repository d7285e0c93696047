# scan capture mode
# every clock root on scan_clk and every scan flop on its functional input, so
# the paths between the former core_clk and hclk domains are timed
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] demod_test.sdc]

# resets
# the tester changes them like any other input
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 [get_ports {core_rst_n hresetn}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports {core_rst_n hresetn}]
