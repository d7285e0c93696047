set constraints_dir [file dirname [info script]]

# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

source [file join $constraints_dir environment.sdc]
source /opt/signoff/sdc.tcl

# tester
# the tester drives every input and strobes every output a quarter period from
# the scan clock edge
set tester_inputs [get_ports -filter "direction == input" {smp_* rs_ready ahb_* scan_in*}]
set tester_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 10.0 $tester_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $tester_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 10.0 $tester_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $tester_outputs
