# congestion estimate of the placed level by a global route
# The clock is routed as a plain net, since the tree is not built yet.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
report_wire_length -net * -global_route -summary
