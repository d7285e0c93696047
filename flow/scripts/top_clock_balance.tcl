# fabric tree against the core tree
# In scan capture and shift both trees hang on scan_clk behind their clock
# muxes, and the paths between the former domains then need the two to
# arrive together. The core tree is balanced to the slices' own insertion
# delay and comes out about 2 ns longer than the fabric tree, so buffers
# are put between the fabric clock mux and its tree until the mean arrivals
# at the band's flops behind the two muxes meet.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

# mean arrival at a set of clock pins behind a mux, less the mux's own
proc latency_behind { mux pins } {
  set start [arrival [$mux findITerm X]]
  set sum 0.0
  foreach iterm $pins {
    set sum [expr { $sum + [arrival $iterm] - $start }]
  }
  return [expr { $sum / [llength $pins] }]
}

# the cell that a clock pin hangs from, behind buffers, inverters and gates
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return {}
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)_} $cell] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {gcp} $cell] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $inst]
    }
  }
  return {}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mux [$block findInst u_core_clock_mux.u_cell]
set fabric_mux [$block findInst u_fabric_clock_mux.u_cell]
set flops [dict create $core_mux {} $fabric_mux {}]
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
    set clock [$inst findITerm CLK]
    set root [lindex [clock_root $clock] 0]
    if { [dict exists $flops $root] } {
      dict lappend flops $root $clock
    }
  }
}
set core [latency_behind $core_mux [dict get $flops $core_mux]]
set fabric [latency_behind $fabric_mux [dict get $flops $fabric_mux]]
puts [format "clock balance: core tree %.3f ns, fabric tree %.3f ns behind their muxes" $core $fabric]

lassign [[$fabric_mux findITerm X] getAvgXY] found x y
set stages 0
while { $core - $fabric > 0.06 && $stages < 40 } {
  set net [get_nets -of_objects [sta::db_to_sta_pin [$fabric_mux findITerm X]]]
  set name fabric_clock_delay_$stages
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name $name -net_name $name
  estimate_parasitics -placement
  set fabric [latency_behind $fabric_mux [dict get $flops $fabric_mux]]
  incr stages
}
puts [format "clock balance: %d stages, fabric tree now %.3f ns" $stages $fabric]

source $::env(FLOW_SCRIPTS)/cts_repair.tcl
