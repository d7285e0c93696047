# points of a built clock tree
proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# nets behind buffers and an even number of inverters from a clock port
proc free_clock_net { net ports } {
  set inversions 0
  while { 1 } {
    set driver [clock_driver $net]
    if { $driver eq "NULL" } {
      set names [lmap bterm [$net getBTerms] { $bterm getName }]
      return [expr { [llength $names] == 1 && [lindex $names 0] in $ports && $inversions % 2 == 0 }]
    }
    set cell [[[$driver getInst] getMaster] getName]
    if { [string match "sg13g2_inv_*" $cell] } {
      incr inversions
    } elseif { ![string match "sg13g2_buf_*" $cell] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return $ports
}

# tree points free of any clock gate that take one more load within the
# fanout limit
proc free_clock_points { fanout } {
  set ports [clock_ports]
  set points {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [clock_driver $net]
    if { $driver eq "NULL" || [$net isDoNotTouch] || [llength [$net getITerms]] > $fanout
         || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]
         || ![free_clock_net $net $ports] } {
      continue
    }
    lappend points $net
  }
  return $points
}

proc arrival { iterm } {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival { iterms } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [arrival $iterm] }]
  }
  return [expr { $sum / [llength $iterms] }]
}
