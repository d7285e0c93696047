# functional mode
# scan multiplexers and clock muxes on their functional inputs, with the bist
# enable left free so that its own paths into the slices are timed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] demod_functional.sdc]
