# repair of the patched slice in every mode at both corners, on extracted
# wires, with the start cells held in place
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_eco_patch.odb
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]] } {
    lappend start_cells $inst
  }
}

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend ::all_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

# the flow's repair on routed wires, with the start cells held
# Its legalization moves only the new and repair cells, and its setup repair
# neither moves cells nor makes any smaller: at 1.0's own sizes the paths
# through untouched logic keep their slack, where downsizing had taken a
# lane term from +0.74 to +0.06 ns.
rename detailed_placement placement_of_all_cells
proc detailed_placement { args } {
  foreach inst $::start_cells {
    $inst setPlacementStatus FIRM
  }
  placement_of_all_cells {*}$args
  foreach inst $::start_cells {
    $inst setPlacementStatus PLACED
  }
}
rename repair_timing repair_timing_of_flow
proc repair_timing { args } {
  repair_timing_of_flow {*}$args -skip_cell_moves -skip_size_down
}
source $::env(FLOW_SCRIPTS)/routed_repair.tcl
rename repair_timing {}
rename repair_timing_of_flow repair_timing
rename detailed_placement {}
rename placement_of_all_cells detailed_placement

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "the repair left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
