# functional ECO on a routed database
# The edits come from scripts/eco_patch.py. Cells of the start database keep
# their places throughout: new cells are legalized into free sites around
# them, and only nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/fence_repairs.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO_EDITS)

set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers
report_worst_slack -max
report_worst_slack -min

# start cells
set start_cells {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend start_cells $inst
  }
}
proc hold_start_cells { status } {
  foreach inst $::start_cells {
    if { ![catch { $inst getName }] } {
      $inst setPlacementStatus $status
    }
  }
}

global_route -start_incremental

# logic that nothing reads any more
set touched {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
  set start_cells [lsearch -all -inline -not -exact $start_cells $inst]
  odb::dbInst_destroy $inst
}

# new cells
proc eco_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

foreach cell $eco_cells {
  lassign $cell name master x y pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach { pin net_name } $pins {
    [$inst findITerm $pin] connect [eco_net $net_name]
    dict set touched $net_name 1
  }
}

# registers whose next state changed
foreach change $eco_reconnect {
  lassign $change name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  dict set touched $net_name 1
}

# nets left without any pin
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched $net_name
    odb::dbNet_destroy $net
  }
}
global_connect
puts "eco: [llength $eco_removed] cells removed, [llength $eco_cells] added,\
  [llength $eco_reconnect] pins reconnected, [dict size $touched] nets to route"

# places for the new cells alone
# They start at the mean place of what they connect to, where the adders
# then heap up; the placer spreads them over the free sites around at the
# flow's density, and the start cells stand as fixed.
hold_start_cells FIRM
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -routability_driven
detailed_placement
check_placement
hold_start_cells PLACED

foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  lappend ::all_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$::all_args

check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas.log
if { ![design_is_routed] } {
  error "the ECO left nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_patch.odb
write_verilog $::env(RESULTS_DIR)/5_2_eco_patch.v -remove_cells [find_physical_only_masters]
