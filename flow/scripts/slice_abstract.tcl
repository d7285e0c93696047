# abstract and timing view of the placed slice, for the top
# The flow runs this once a corner, since with both corners loaded the fast
# view would take the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# the model would count the inputs' driving cell into every arc, so the
# constraints are read without it
rename set_driving_cell held_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
rename set_driving_cell {}
rename held_set_driving_cell set_driving_cell

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name demod_slice_$::env(CORNERS) \
  $::env(ABSTRACT_DIR)/demod_slice_$::env(CORNERS).lib
if { $::env(CORNERS) eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/demod_slice.lef
}
