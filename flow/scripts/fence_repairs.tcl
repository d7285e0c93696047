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

# buffer beside a RAM's pins
# It drives the given input pins of one RAM from the middle of their span,
# just outside the RAM's halo on the edge that holds them.
proc ram_pin_buffer { ram pins name } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
  set x [expr { [::tcl::mathop::+ {*}$xs] / double([llength $xs]) }]
  set pin_y [lindex [[lindex $pins 0] getAvgXY] 2]
  set ram_box [$ram getBBox]
  if { $pin_y - [$ram_box yMin] < [$ram_box yMax] - $pin_y } {
    set y [expr { [$ram_box yMin] - ($::env(RAM_HALO) + 8.0) * $dbu }]
  } else {
    set y [expr { [$ram_box yMax] + ($::env(RAM_HALO) + 5.0) * $dbu }]
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap pin $pins { sta::db_to_sta_pin $pin }] \
    -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] -buffer_name $name -net_name $name]
  return [sta::sta_to_db_inst $buffer]
}

# RAM pins still over the slew limit
# Setup repair can hand a few RAM inputs to a buffer far out in the logic
# region, and the slew repair then leaves the long wire as it is. Each RAM's
# share of such a net gets a buffer of its own beside its pins, in its group.
proc ram_slew_buffers {} {
  set block [ord::get_db_block]

  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set over {}
  foreach line [split $report "\n"] {
    if { [regexp {^\s*(\S+)/(A_\S+)\s.*VIOLATED} $line -> inst_name pin_name] } {
      dict set over "[string map {\\ {}} $inst_name]/$pin_name" 1
    }
  }

  set count 0
  foreach ram [$block getInsts] {
    if { ![$ram isBlock] } {
      continue
    }
    set group [$block findGroup "[regsub {\.[^.]*$} [$ram getName] {}]_cells"]
    set nets {}
    foreach iterm [$ram getITerms] {
      if { [$iterm isInputSignal] && [dict exists $over "[$ram getName]/[[$iterm getMTerm] getName]"] } {
        dict lappend nets [$iterm getNet] $iterm
      }
    }
    dict for { net pins } $nets {
      set buffer [ram_pin_buffer $ram $pins ram_slew_$count]
      if { $group ne "NULL" } {
        $group addInst $buffer
      }
      incr count
    }
  }
  puts "ram inputs over the slew limit: $count buffers beside their pins"
  return $count
}
