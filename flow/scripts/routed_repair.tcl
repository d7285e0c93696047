# repair on the routed wires
# The nets into the RAMs of the pin channels leave the channel's mouth and
# climb the column beside the strip, so their routes come out far longer than
# the global route planned. Slew, load, setup and hold are repaired on the
# extracted wires, and the nets that this touched are routed again, in three
# rounds. The kit's extraction rules are nominal, so the slow corner takes
# 12% more capacitance and the fast one 12% less, as sign-off does. The
# margins are smaller than behind the clock tree, since the wires are known,
# but slew keeps a fifth of the limit in hand, since the RAMs' address pins
# allow far less than the cells. Legalization can still throw a repair buffer
# that serves a pin channel RAM and other loads out of the channel's fence,
# about 500 um across the next RAM, so a fourth round checks the RAM inputs
# on the final wires and buffers any that are still over.
source $::env(FLOW_SCRIPTS)/fence_repairs.tcl
set_dont_use $::env(DONT_USE_CELLS)
set nominal $::env(RESULTS_DIR)/5_2_route_nominal.spef

foreach round {1 2 3 4} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach { corner scale } {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
  }

  # the second round repairs the test modes as well, each on the same wires
  if { $round == 2 } {
    foreach corner {slow fast} {
      read_spef -name ${corner}_extracted $::env(RESULTS_DIR)/5_2_route_$corner.spef
    }
    set ::mode_parasitics {slow slow_extracted fast fast_extracted}
    source $::env(FLOW_SCRIPTS)/test_modes.tcl
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
  }
  puts "routed repair, round $round"
  report_worst_slack -max
  report_worst_slack -min
  if { $round == 2 } {
    report_mode_hold
  }

  # the third round repairs slew alone, on the wires of the second round's
  # repairs
  global_route -start_incremental
  if { $round < 4 } {
    repair_design -slew_margin 20
  }
  set added 0
  if { $round >= 3 } {
    set added [ram_slew_buffers]
  }
  if { $round == 4 && $added == 0 } {
    global_route -end_incremental
    break
  }
  if { $round < 3 } {
    repair_timing -setup_margin 0.05 -hold_margin 0.05 -skip_pin_swap -skip_buffer_removal -verbose
  }
  fence_repairs
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route {*}$::all_args
}
report_mode_hold
file delete $nominal
