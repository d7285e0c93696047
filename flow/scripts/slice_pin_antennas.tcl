# antenna diodes at the slice pins
# The slice's abstract states no antenna areas, so the router's own check
# cannot see a long top wire that ends on a gate inside a slice, or on a gate
# of the band that a slice drives. Every slice input gets a diode beside its
# pin, and every gate that a slice output drives gets one beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set halo [expr { round(($::env(SLICE_HALO) + 1.0) * $dbu) }]

set count 0
foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] ne "demod_slice" } {
    continue
  }
  set top_edge [[$slice getBBox] yMax]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set places {}
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      lappend places [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { $top_edge + $halo }]]
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && ![[$load getInst] isBlock] } {
          lappend places [lrange [$load getAvgXY] 1 2]
        }
      }
    }
    # a diode adds only a small load, so it may join a net of the reset tree
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach place $places {
      set cell [odb::dbInst_create $block $diode "slice_pin_antenna_$count"]
      $cell setLocation {*}$place
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      incr count
    }
    $net setDoNotTouch $held
  }
}
global_connect
detailed_placement
check_placement
puts "slice pins: $count antenna diodes"

source $::env(FLOW_SCRIPTS)/route_layers.tcl
