# memory bist mode
# scan multiplexers and clock muxes on their functional inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# every slice's rams on their bist ports for the whole run
set_case_analysis 1 [get_pins u_slice*/bist_en]

source [file join [file dirname [info script]] demod_functional.sdc]
