# feed points of the slice's IR run
# The top's TopMetal2 combs join the slice's TopMetal1 straps only near both
# ends of each strap. The slice's run is fed at those joints alone, so that
# the north-south drop along its straps is seen. Each strap end is fed at its
# joint nearest the middle of the slice, and only where every copy of the
# slice has that joint.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(FEED_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "demod_slice" } {
    lappend slices $inst
  }
}

# joints of each net in every slice, in the slice's own coordinates
set joints {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2" } {
        continue
      }
      set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
      set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      foreach slice $slices {
        set box [$slice getBBox]
        if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
          set key [list $name [expr { $x - [$box xMin] }] [expr { $y - [$box yMin] }]]
          dict lappend joints $key [$slice getName]
        }
      }
    }
  }
}

# strap ends, kept where all copies have the joint
set height [[[lindex $slices 0] getMaster] getHeight]
set ends {}
dict for { key copies } $joints {
  if { [llength [lsort -unique $copies]] < [llength $slices] } {
    continue
  }
  lassign $key name x y
  set end [expr { $y < $height / 2 ? "south" : "north" }]
  set strap [list $name $x $end]
  if { ![dict exists $ends $strap] } {
    dict set ends $strap $y
  } elseif { $end eq "south" } {
    dict set ends $strap [expr { max([dict get $ends $strap], $y) }]
  } else {
    dict set ends $strap [expr { min([dict get $ends $strap], $y) }]
  }
}

set file [open $::env(FEED_FILE) w]
foreach name {VDD VSS} {
  set points {}
  foreach strap [lsort -integer -index 1 [dict keys $ends]] {
    if { [lindex $strap 0] ne $name } {
      continue
    }
    lappend points [format {["TopMetal1", %.2f, %.2f]} [expr { [lindex $strap 1] / double($dbu) }] \
      [expr { [dict get $ends $strap] / double($dbu) }]]
  }
  puts $file "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  puts "feed points: [llength $points] strap ends of $name"
}
close $file
