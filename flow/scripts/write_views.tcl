# hand-off views of a routed level
# The flow runs this once a corner, since with several corners loaded the
# slice's timing views would all take the slow clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# the model would count the inputs' driving cell into every arc, so the
# constraints are read without it
rename set_driving_cell held_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(RESULTS_DIR)/6_final.sdc
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# parasitics
# The kit's extraction rules are nominal. The slow and fast views take the
# capacitance of its other rule sets, 12% above and below, as sign-off does.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $views/${design}_nominal_$corner.spef
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
set spef $views/${design}_$corner.spef
set file [open $spef w]
puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
close $file
read_spef $spef

report_worst_slack -max
report_worst_slack -min

# timing model and abstract of a block
if { $::env(VIEWS_MODEL) } {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
}
if { $corner eq "slow" } {
  if { $::env(VIEWS_MODEL) } {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
  }
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $views/$design.sdc
}
