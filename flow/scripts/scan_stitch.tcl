# scan chains by location
# The chains of a level are the scan_in and scan_out pairs whose output the
# RTL ties low. Each clock tree gets chains of its own, so that no chain needs
# a lock-up latch, and the flops of a tree are taken in a serpentine through
# bands 40 um tall and cut into chains of equal length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return NULL
}

# the root of a flop's clock tree: the port, or the clock mux that selects
# the scan clock, behind buffers, inverters and clock gates
proc tree_of { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {gcp} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# free chain ports: scan_out driven by a tie cell, directly or through the
# port buffer
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  set net [$bterm getNet]
  set driver [driver_of $net]
  if { $driver ne "NULL" && [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]] } {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if { $driver ne "NULL" && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]] } {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
if { [llength $chains] == 0 } {
  error "scan stitch: no scan_out port is tied low, so no chain is free"
}

# flops by clock tree
set trees {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    dict lappend trees [tree_of $inst] $inst
  }
}
if { [dict exists $trees ""] } {
  error "scan stitch: [llength [dict get $trees {}]] flops have no traceable clock"
}

# chains shared out to the trees by their number of flops, one at least each
if { [dict size $trees] > [llength $chains] } {
  error "scan stitch: [dict size $trees] clock trees and only [llength $chains] chains"
}
set shares {}
set left [llength $chains]
foreach tree [lsort [dict keys $trees]] {
  dict set shares $tree 1
  incr left -1
}
while { $left > 0 } {
  set fullest ""
  set most 0
  dict for { tree flops } $trees {
    set per_chain [expr { double([llength $flops]) / [dict get $shares $tree] }]
    if { $per_chain > $most } {
      set most $per_chain
      set fullest $tree
    }
  }
  dict incr shares $fullest
  incr left -1
}

# serpentine order
set band [expr { 40.0 * $dbu }]
proc serpentine { flops band } {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set row [expr { int([$box yMin] / $band) }]
    set x [$box xMin]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set next_chain 0
foreach tree [lsort [dict keys $trees]] {
  set ordered [serpentine [dict get $trees $tree] $band]
  set count [dict get $shares $tree]
  set length [expr { int(ceil(double([llength $ordered]) / $count)) }]
  for { set part 0 } { $part < $count } { incr part } {
    set index [lindex $chains $next_chain]
    incr next_chain
    set members [lrange $ordered [expr { $part * $length }] [expr { ($part + 1) * $length - 1 }]]

    # no chain ends on a synchronizer's first stage
    if { [llength $members] > 1 && [regexp {(^|\.)stage1\y} [[lindex $members end] getName]] } {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$index"]
      $scan_in connect $previous
    }
    foreach flop $members {
      set scd [$flop findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [[$flop findITerm Q] getNet]
    }

    # the last Q takes the place of the tie cell, and the port buffer stays
    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [driver_of $port_net]
    if { [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]] } {
      set buffer_input [[$driver getInst] findITerm A]
      set tie_output [driver_of [$buffer_input getNet]]
      $buffer_input disconnect
      $buffer_input connect $previous
    } else {
      set tie_output $driver
      $tie_output disconnect
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $port_net
      set pin [lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0]
      set pin_box [lindex [$pin getBoxes] 0]
      $buffer setLocation [$pin_box xMin] [expr { [$pin_box yMin] - 10 * $dbu }]
      $buffer setPlacementStatus PLACED
    }

    # a tie cell that drives nothing more goes
    set tie [$tie_output getInst]
    set tie_net [$tie_output getNet]
    if { $tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1 } {
      odb::dbInst_destroy $tie
      if { $tie_net ne "NULL" } {
        odb::dbNet_destroy $tie_net
      }
    }

    puts "scan stitch: chain $index on $tree, [llength $members] flops"
  }
}

global_connect
