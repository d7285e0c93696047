# RAM input buffers
# A net that reaches the inputs of RAMs in more than one fence is driven from
# the logic region, and a repair buffer near the pins of a channel RAM, which
# belongs to no fence, is moved back out of the channel. Each RAM in an
# exclusive fence therefore gets a buffer of its own for its share of such a
# net, beside its pins and in its fence.
source $::env(FLOW_SCRIPTS)/fence_repairs.tcl

set block [ord::get_db_block]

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
    set buffer [ram_pin_buffer $ram $pins ram_input_$count]
    [dict get $fences $ram] addInst $buffer
    incr count
  }
}
puts "ram inputs: $count buffers in the fences of channel RAMs"
