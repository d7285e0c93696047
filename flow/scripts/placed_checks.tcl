# placed level
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_5_place_dp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints
# the flow reads the constraints first when it builds its database, so their
# warnings stand in the log of that step
set log [open $::env(LOG_DIR)/1_synth.log]
foreach line [split [read $log] "\n"] {
  if { [regexp {WARNING STA-\d+\].*(not found|does nothing|no matching)} $line] } {
    lappend failures "constraint matches nothing: $line"
  }
}
close $log

# unconstrained endpoints are judged before the exceptions are read, as
# sign-off does, so that a false path cannot hide an endpoint that has no
# clock or port delay
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
foreach command $exceptions {
  rename $command held_$command
  proc $command { args } {}
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [sta::redirect_string_end]]
if { $unconstrained ne "" } {
  lappend failures "unconstrained endpoints:\n$unconstrained"
}
foreach command $exceptions {
  rename $command {}
  rename held_$command $command
}
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
estimate_parasitics -placement

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid } {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { $first eq $second || [string compare [$first getName] [$second getName]] > 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies
# cells added by placement must be on the supply nets as well
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}

# placed timing, setup at the slow corner and hold at both
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_design_area

# its DEF and netlist only when every check passed
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  file delete -force $::env(PLACED_DIR)/placed.def $::env(PLACED_DIR)/placed.v
  exit 1
}

write_def $::env(PLACED_DIR)/placed.def
write_verilog $::env(PLACED_DIR)/placed.v
puts "placed checks passed: [llength $macros] macros, every supply pin on the grid"
