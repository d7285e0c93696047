# ram clocks
# Each RAM gets a branch of its own from the point of the tree that brings its
# clock RAM_CLOCK_LEAD ahead of the mean clock arrival at its read data
# registers. Read data then has the lead in hand against the RAM's late clock
# to output, and the RAM inputs gain it against their hold time. A tap buffer
# stands beside the tree point, so that the branch adds one load and no long
# wire to the tree, and a buffer beside the clock pins drives them. Where the
# nearest point is still too early, small buffers in front of the RAM's own
# take up the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead $::env(RAM_CLOCK_LEAD)
set window {0.5 0.8}
set fanout 8

source $::env(FLOW_SCRIPTS)/clock_points.tcl

proc new_buffer { master name x y group } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if { $group ne "NULL" } {
    $group addInst $buffer
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return [list $buffer $net]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set rams {}
foreach iterm $::ram_clock_pins {
  dict lappend rams [$iterm getInst] $iterm
}

dict for { ram clock_pins } $rams {
  set name [$ram getName]

  # read data registers, straight behind the data out pins
  set read_clocks {}
  foreach iterm [$ram getITerms] {
    if { ![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [[$load getMTerm] getName] eq "D" } {
        lappend read_clocks [[$load getInst] findITerm CLK]
      }
    }
  }
  if { [llength $read_clocks] == 0 } {
    error "ram clocks: no read data register behind $name"
  }
  set group [[[lindex $read_clocks 0] getInst] getGroup]

  # tree points free of any clock gate that take one more load within the
  # fanout limit, the twelve nearest the lead that the branch needs
  set read [mean_arrival $read_clocks]
  set candidates {}
  foreach net [free_clock_points $fanout] {
    set early [expr { $read - [arrival [clock_driver $net]] }]
    if { $early >= $lead + 0.2 && $early <= $lead + 1.5 } {
      lappend candidates [list [expr { abs($early - $lead - 0.45) }] $net]
    }
  }
  if { [llength $candidates] == 0 } {
    error "ram clocks: no point of the tree brings the lead for $name"
  }
  set candidates [lmap item [lrange [lsort -real -index 0 $candidates] 0 11] { lindex $item 1 }]

  # the RAM's buffer in the row beside its clock pins, in the fence of the
  # RAM's own cells where it has one
  set box [[lindex $clock_pins 0] getBBox]
  set ram_box [$ram getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMin] - [$ram_box yMin] < [$ram_box yMax] - [$box yMax] } {
    set y [expr { [$ram_box yMin] - round(($::env(RAM_HALO) + 4.0) * $dbu) }]
  } else {
    set y [expr { [$ram_box yMax] + round(($::env(RAM_HALO) + 1.0) * $dbu) }]
  }
  lassign [new_buffer sg13g2_buf_4 ${name}_clock $x $y $group] buffer output
  foreach iterm $clock_pins {
    $iterm connect $output
  }
  lassign [new_buffer sg13g2_buf_4 ${name}_clock_tap $x $y NULL] tap branch
  [$buffer findITerm A] connect $branch
  global_connect

  # each point in turn, the nearest lead kept
  set best ""
  set report {}
  foreach net $candidates {
    lassign [[clock_driver $net] getAvgXY] found tap_x tap_y
    $tap setLocation $tap_x $tap_y
    [$tap findITerm A] connect $net
    estimate_parasitics -placement
    set early [expr { [mean_arrival $read_clocks] - [arrival [lindex $clock_pins 0]] }]
    lappend report [format "%s %.3f" [$net getName] $early]
    if { $best eq "" || abs($early - $lead) < abs([lindex $best 1] - $lead) } {
      set best [list $net $early]
    }
    [$tap findITerm A] disconnect
  }
  lassign $best net early
  lassign [[clock_driver $net] getAvgXY] found tap_x tap_y
  $tap setLocation $tap_x $tap_y
  [$tap findITerm A] connect $net
  set source [$net getName]

  # delay stages, each kept only if it brings the lead nearer
  set stages 0
  set held [list $buffer $output $tap $branch]
  set feed $branch
  while { $early > $lead + 0.05 && $stages < 10 } {
    lassign [new_buffer sg13g2_buf_1 ${name}_clock_delay_$stages $x $y $group] stage delayed
    [$buffer findITerm A] disconnect
    [$stage findITerm A] connect $feed
    [$buffer findITerm A] connect $delayed
    global_connect
    estimate_parasitics -placement
    set next [expr { [mean_arrival $read_clocks] - [arrival [lindex $clock_pins 0]] }]
    if { abs($next - $lead) >= abs($early - $lead) } {
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $delayed
      [$buffer findITerm A] connect $feed
      break
    }
    lappend held $stage $delayed
    set feed $delayed
    set early $next
    incr stages
  }
  estimate_parasitics -placement
  set read [mean_arrival $read_clocks]
  set clock [arrival [lindex $clock_pins 0]]
  set early [expr { $read - $clock }]

  # the repair would shrink the branch and undo the lead
  foreach object $held {
    $object setDoNotTouch 1
  }
  lassign $window low high
  set verdict [expr { $early >= $low && $early <= $high ? "within" : "OUTSIDE" }]
  puts [format "ram clocks: %s from %s and %d delay stages, read data at %.3f ns, RAM clock at %.3f ns, lead %.3f ns, %s %s ns" \
    $name $source $stages $read $clock $early $verdict $window]
  puts "ram clocks: $name points tried: $report"
}
