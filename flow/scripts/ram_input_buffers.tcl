# RAM input buffers
# A net that reaches the inputs of RAMs in more than one fence is driven from
# the logic region, and a repair buffer near the pins of a channel RAM, which
# belongs to no fence, is moved back out of the channel. Each RAM in an
# exclusive fence therefore gets a buffer of its own for its share of such a
# net, beside its pins and in its fence.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE" } {
    continue
  }
  set wrapper [regsub {_cells$} [$group getName] ""]
  foreach inst [$block getInsts] {
    if { [$inst isBlock] && [string first "$wrapper." [$inst getName]] == 0 } {
      dict set fences $inst $group
    }
  }
}

set count 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  set rams {}
  set tied 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && [string match "sg13g2_tie*" [[$inst getMaster] getName]] } {
      set tied 1
    }
    if { [$inst isBlock] && [$iterm isInputSignal] } {
      dict lappend rams $inst $iterm
    }
  }
  if { $tied || [dict size $rams] < 2 } {
    continue
  }
  dict for { ram pins } $rams {
    if { ![dict exists $fences $ram] } {
      continue
    }
    set xs [lmap pin $pins { lindex [$pin getAvgXY] 1 }]
    set x [expr { [::tcl::mathop::+ {*}$xs] / double([llength $xs]) }]
    set pin_y [lindex [[lindex $pins 0] getAvgXY] 2]
    set ram_box [$ram getBBox]
    if { $pin_y - [$ram_box yMin] < [$ram_box yMax] - $pin_y } {
      set y [expr { [$ram_box yMin] - ($::env(RAM_HALO) + 8.0) * $dbu }]
    } else {
      set y [expr { [$ram_box yMax] + ($::env(RAM_HALO) + 5.0) * $dbu }]
    }
    set name ram_input_$count
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap pin $pins { sta::db_to_sta_pin $pin }] \
      -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] -buffer_name $name -net_name $name]
    [dict get $fences $ram] addInst [sta::sta_to_db_inst $buffer]
    incr count
  }
}
puts "ram inputs: $count buffers in the fences of channel RAMs"
