# clock gates in the pin channels
# A gate in an exclusive pin channel fence stands beside its RAM, but the
# tree builder's buffers below it join no group and are legalized outside the
# channel, across the next RAM, so the gate drives that wire and its flops
# come late. The buffers join the gate's fence here and are legalized into
# the channel, and each gate then hangs from the point of the tree that
# brings the mean clock of its flops nearest the mean of all flops.
source $::env(FLOW_SCRIPTS)/clock_points.tcl
set block [ord::get_db_block]
set fanout 8

# buffers and flops of the tree below a net
proc tree_below { net } {
  set cells {}
  set flops {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      lappend cells $inst
      lassign [tree_below [[$inst getFirstOutput] getNet]] more_cells more_flops
      lappend cells {*}$more_cells
      lappend flops {*}$more_flops
    } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
      lappend flops $iterm
    }
  }
  return [list $cells $flops]
}

# a tree net left without loads takes its buffers with it
proc prune_clock_net { net } {
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [clock_driver $net]
    if { $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    puts "channel gates: [$inst getName] removed with its empty net [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set all_flops {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" } {
    lappend all_flops $clock_pin
  }
}

# gates first, since moving one can remove tree buffers
set gates {}
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if { [string match "sg13g2_*lgcp*" [[$inst getMaster] getName]] && $group ne "NULL"
       && [[$group getRegion] getRegionType] eq "EXCLUSIVE" } {
    lappend gates $inst
  }
}

foreach gate $gates {
  set group [$gate getGroup]
  lassign [tree_below [[$gate findITerm GCLK] getNet]] cells flops
  foreach cell $cells {
    $group addInst $cell
  }
}
detailed_placement
check_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach gate $gates {
  set name [$gate getName]
  lassign [tree_below [[$gate findITerm GCLK] getNet]] cells flops
  if { [llength $flops] == 0 } {
    continue
  }

  # each of the twelve points whose arrival promises the nearest mean is
  # tried in turn, and the nearest kept
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set target [mean_arrival $all_flops]
  set behind [expr { [mean_arrival $flops] - [arrival $clock_pin] }]
  set before [mean_arrival $flops]
  set candidates {}
  foreach net [free_clock_points $fanout] {
    set promised [expr { [arrival [clock_driver $net]] + $behind }]
    lappend candidates [list [expr { abs($promised - $target) }] $net]
  }
  set candidates [lmap item [lrange [lsort -real -index 0 $candidates] 0 11] { lindex $item 1 }]

  set best [list $old_net $before]
  foreach net $candidates {
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set mean [mean_arrival $flops]
    if { abs($mean - $target) < abs([lindex $best 1] - $target) } {
      set best [list $net $mean]
    }
  }
  lassign $best net mean
  $clock_pin disconnect
  $clock_pin connect $net
  if { $net ne $old_net } {
    prune_clock_net $old_net
  }
  estimate_parasitics -placement
  puts [format "channel gates: %s, %d buffers in its fence, %d flops from %.3f to %.3f ns against a mean of %.3f ns, clock from %s" \
    $name [llength $cells] [llength $flops] $before [mean_arrival $flops] $target [$net getName]]
}

detailed_placement
check_placement
estimate_parasitics -placement
