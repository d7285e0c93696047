# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set die_ux [expr { [[$block getDieArea] xMax] / double($dbu) }]
set die_uy [expr { [[$block getDieArea] yMax] / double($dbu) }]

# supply combs
# Both supplies enter at three TopMetal2 taps on the north edge and three on
# the south. A tap feeds an upright spine, and each spine feeds horizontal
# fingers that reach to the next spines of the other supply, so VDD and VSS
# fingers interleave without crossing. Over the band and the north ends of
# the slices, and over their south ends, the fingers cross every TopMetal1
# strap of the slices and of the band. Fingers of 5 um at 18 um a pair keep
# TopMetal2 under its 70% density limit next to a spine.
set spine_width 40.0
set spine_slit 4.0
set finger_width 5.0
set finger_pitch 18.0
set gap 5.0
set tap_depth 10.0

set slice_box [[$block findInst u_slice0] getBBox]
set slice_ly [expr { [$slice_box yMin] / double($dbu) }]
set slice_uy [expr { [$slice_box yMax] / double($dbu) }]

proc supply_box { net x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set swire [lindex [$net getSWires] 0]
  if { $swire eq "" } {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal2] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }] STRIPE
}

proc supply_tap { net x1 y1 x2 y2 } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm [$net getName]]
  if { $bterm eq "NULL" } {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
  $bpin setPlacementStatus FIRM
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
foreach net $nets {
  $net setSpecial
}

# spines from west to east, VDD first, the outer two at the die's edges
set spines {}
for { set index 0 } { $index < 6 } { incr index } {
  set x [expr { round($index * ($die_ux - $spine_width) / 5.0 / 0.01) * 0.01 }]
  lappend spines [list $x [lindex $nets [expr { $index % 2 }]]]
}

# finger rows: the north rows cover the band and 100 um of the slices, the
# south rows the margin and 150 um of the slices
set north_ly [expr { $slice_uy - 100.0 }]
set north_uy [expr { $die_uy - 2.0 }]
set south_ly 2.0
set south_uy [expr { $slice_ly + 150.0 }]

foreach { region_ly region_uy edge } [list $north_ly $north_uy north $south_ly $south_uy south] {
  set rows [expr { int(($region_uy - $region_ly + $finger_pitch / 2.0 - $finger_width) / $finger_pitch) }]
  set top [expr { $region_ly + ($rows - 1) * $finger_pitch + $finger_pitch / 2.0 + $finger_width }]
  for { set index 0 } { $index < 6 } { incr index } {
    lassign [lindex $spines $index] x net
    set offset [expr { $index % 2 ? $finger_pitch / 2.0 : 0.0 }]
    if { $index == 0 } {
      set left 0.0
    } else {
      set left [expr { [lindex $spines [expr { $index - 1 }] 0] + $spine_width + $gap }]
    }
    if { $index == 5 } {
      set right $die_ux
    } else {
      set right [expr { [lindex $spines [expr { $index + 1 }] 0] - $gap }]
    }
    for { set row 0 } { $row < $rows } { incr row } {
      set y [expr { $region_ly + $row * $finger_pitch + $offset }]
      supply_box $net $left $y $right [expr { $y + $finger_width }]
    }

    # TopMetal2 wider than 30 um needs slits (rule Slt.c.TM2), so a spine is
    # two strips with a gap between them, joined by its fingers. It is solid
    # from its tap to the nearest finger of its own, since a shorter gap
    # there would be a notch under the 2 um of rule TM2.b.
    set strip [expr { ($spine_width - $spine_slit) / 2.0 }]
    if { $edge eq "north" } {
      set spine_ly $region_ly
      set spine_uy $die_uy
      set tap_ly [expr { $die_uy - $tap_depth }]
      set tap_uy $die_uy
      set row [expr { min($rows - 1, int(floor(($tap_ly - $region_ly - $offset) / $finger_pitch))) }]
      set solid_ly [expr { $region_ly + $row * $finger_pitch + $offset }]
      set solid_uy $die_uy
    } else {
      set spine_ly 0.0
      set spine_uy $top
      set tap_ly 0.0
      set tap_uy $tap_depth
      set row [expr { max(0, int(ceil(($tap_depth - $finger_width - $region_ly - $offset) / $finger_pitch))) }]
      set solid_ly 0.0
      set solid_uy [expr { $region_ly + $row * $finger_pitch + $offset + $finger_width }]
    }
    supply_box $net $x $spine_ly [expr { $x + $strip }] $spine_uy
    supply_box $net [expr { $x + $strip + $spine_slit }] $spine_ly [expr { $x + $spine_width }] $spine_uy
    supply_box $net $x $solid_ly [expr { $x + $spine_width }] $solid_uy
    supply_tap $net $x $tap_ly [expr { $x + $spine_width }] $tap_uy
  }
}

# band grid
# Metal1 rails under the rows of the band, joined to TopMetal1 straps that
# the fingers cross
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -spacing 25.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# slices
# their TopMetal1 straps are their supply pins, joined to the fingers
define_pdn_grid -name slices -macro -cells demod_slice -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

define_pdn_grid -name combs -existing
add_pdn_connect -grid combs -layers {TopMetal1 TopMetal2}
