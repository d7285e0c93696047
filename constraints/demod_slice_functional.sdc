set constraints_dir [file dirname [info script]]

# clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]

source [file join $constraints_dir environment.sdc]
source /opt/signoff/sdc.tcl

# top interface
# every input is registered inside the slice and every output leaves a flop, so
# the slice keeps 2.0 ns of each port path (1.745 ns after uncertainty) and the
# top gets 6.0 ns for its register, the trunk wiring and its pipeline stages in
# the band
set top_inputs [get_ports {smp_* cfg_* bist_*} -filter "direction == input"]
set top_outputs [get_ports {byte_* sts_* bist_fail*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 6.0 $top_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $top_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 6.0 $top_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $top_outputs

# reset
# released synchronously, so release is timed by recovery. It leaves the
# chip's reset controller 1.0 ns after the clock, and the top's gate and its
# 2.1 mm trunk to the farthest slice take 2.5 ns of the period, which leaves
# the slice about 4.0 ns for its own tree.
set_input_delay {*}[at_mean_arrival core_clk] -max 3.5 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports core_rst_n]

# scan ports
# scan_in is read only through the scan inputs of the first flop of each
# chain, which scan_en held low deselects, so its value never matters here
set_case_analysis 0 [get_ports scan_in*]

set_output_delay {*}[at_mean_arrival core_clk] -max 4.0 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports scan_out*]
