# functional mode
# scan multiplexers on their functional inputs, with bist_en left free so that
# its own paths are timed
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] demod_slice_functional.sdc]
