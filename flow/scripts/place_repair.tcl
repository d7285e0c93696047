# setup repair of the placed design
# The flow sizes the placed design for slew alone until the clock tree is
# built, which leaves weak drivers on wide fan-outs, such as the pattern
# register of each BIST collar. Pins are not swapped and logic is not
# rebuilt, so that the placed netlist stays easy to prove equal to the RTL.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement
estimate_parasitics -placement
