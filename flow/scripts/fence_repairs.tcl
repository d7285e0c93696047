# repair cells in the fences they serve
# Repair buffers join no group, so legalization moves any that stand in an
# exclusive pin channel out to the logic region, and the nets to the RAM
# pins then leave the channel and come back. A buffer or inverter whose loads
# all lie in one group, or on that group's RAM, joins the group before the
# cells are legalized.
proc fence_repairs {} {
  set block [ord::get_db_block]
  set owners {}
  foreach group [$block getGroups] {
    set wrapper [regsub {_cells$} [$group getName] ""]
    foreach inst [$group getInsts] {
      dict set owners $inst $group
    }
    foreach inst [$block getInsts] {
      if { [$inst isBlock] && [string first "$wrapper." [$inst getName]] == 0 } {
        dict set owners $inst $group
      }
    }
  }

  set joined 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      if { [dict exists $owners $inst] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
        continue
      }
      set output [$inst getFirstOutput]
      if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK" } {
        continue
      }
      set groups {}
      foreach load [[$output getNet] getITerms] {
        if { [$load isInputSignal] } {
          set owner [$load getInst]
          lappend groups [expr { [dict exists $owners $owner] ? [dict get $owners $owner] : "NULL" }]
        }
      }
      set groups [lsort -unique $groups]
      if { [llength $groups] == 1 && $groups ne "NULL" && [[$output getNet] getBTerms] eq "" } {
        $groups addInst $inst
        dict set owners $inst $groups
        incr joined
        set changed 1
      }
    }
  }
  puts "fences: $joined repair cells joined the groups of their loads"
}
