# memory bist mode
# scan multiplexers on their functional inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the rams stay on their bist ports for the whole run
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] demod_slice_functional.sdc]
