set constraints_dir [file dirname [info script]]

# clocks
# the top's clock mux puts scan_clk on the slice's clock pin
create_clock -name scan_clk -period 40.0 [get_ports core_clk]

source [file join $constraints_dir environment.sdc]
source /opt/signoff/sdc.tcl

# top interface
# the top's flops drive and take every port on the same scan clock, and the
# slice gives them half the period
set top_inputs [get_ports {smp_* cfg_* bist_* scan_in*} -filter "direction == input"]
set top_outputs [all_outputs]
set_input_delay {*}[at_mean_arrival scan_clk] -max 20.0 $top_inputs
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 $top_inputs
set_output_delay {*}[at_mean_arrival scan_clk] -max 20.0 $top_outputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 $top_outputs
