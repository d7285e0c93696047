# placed level
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
set failures 0

# A failed rule with a row of its own in signoff/pending is open. The row
# names the sign-off goal that holds the same target, since sign-off takes no
# row for a check of the project's.
set open_rows {}
if { [file exists $::env(CHECK_PENDING)] } {
  set pending [open $::env(CHECK_PENDING)]
  foreach line [split [read $pending] "\n"] {
    if { [regexp {^\s*([^#\s]\S*)\s+\S} $line -> key] } {
      lappend open_rows $key
    }
  }
  close $pending
} else {
  puts "FAIL  no pending list at $::env(CHECK_PENDING)"
  incr failures
}
set open_items 0

proc rule { passed text { key "" } } {
  if { $passed } {
    puts "pass  $text"
  } elseif { $key ne "" && $key in $::open_rows } {
    puts "FAIL  $text (open: $key in signoff/pending)"
    incr ::open_items
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc um { value } {
  return [expr { $value / double($::dbu) }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc centre_in { inst box } {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lassign $box bx1 by1 bx2 by2
  set x [expr { ($x1 + $x2) / 2.0 }]
  set y [expr { ($y1 + $y2) / 2.0 }]
  return [expr { $x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2 }]
}

# area covered by a list of boxes {x1 y1 x2 y2}, overlaps counted once
proc union_area { boxes } {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr { $i + 1 }]]
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr { $j + 1 }]]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if { $xa >= $x1 && $xb <= $x2 && $ya >= $y1 && $yb <= $y2 } {
          set area [expr { $area + ($xb - $xa) * ($yb - $ya) }]
          break
        }
      }
    }
  }
  return $area
}

proc clip { box limit } {
  lassign $box x1 y1 x2 y2
  lassign $limit lx ly ux uy
  return [list [expr { max($x1, $lx) }] [expr { max($y1, $ly) }] \
    [expr { min($x2, $ux) }] [expr { min($y2, $uy) }]]
}

# the side of an instance on which its signal pins lie
proc pin_side { inst } {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr { $sum + ([$box yMin] + [$box yMax]) / 2.0 }]
    incr count
  }
  set box [$inst getBBox]
  set middle [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  return [expr { $sum / $count < $middle ? "south" : "north" }]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_lx core_ly core_ux core_uy
lassign $die die_lx die_ly die_ux die_uy
puts "level $level: die [format %.2f [expr { $die_ux - $die_lx }]] x [format %.2f [expr { $die_uy - $die_ly }]] um"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros $inst
  } elseif { ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_SPACER" } {
    lappend cells $inst
  }
}

# utilization
# standard-cell area over the core less the macros, their keep-outs and the
# exclusive fences of the pin channels
set taken {}
foreach macro $macros {
  lappend taken [clip [box_um [$macro getBBox]] $core]
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
    lappend taken [clip [box_um [$blockage getBBox]] $core]
  }
}
foreach region [$block getRegions] {
  if { [$region getRegionType] eq "EXCLUSIVE" } {
    foreach boundary [$region getBoundaries] {
      lappend taken [clip [box_um $boundary] $core]
    }
  }
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set core_area [expr { ($core_ux - $core_lx) * ($core_uy - $core_ly) }]
set free_area [expr { $core_area - [union_area $taken] }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
set target [expr { $level eq "demod" ? 58.0 : 53.0 }]
rule [expr { abs($utilization - $target) <= 3.0 }] \
  "utilization [format %.1f $utilization]% of [format %.0f $free_area] um2, target ${target}% +-3" \
  $level:goals:band_utilization_pct/max

# keep-outs
# every macro has a hard placement blockage at least 5 um wide on each side
# that faces the core, and no cell stands on a macro or its keep-out
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x1 y1 x2 y2
  set wanted [clip [list [expr { $x1 - 5.0 }] [expr { $y1 - 5.0 }] \
    [expr { $x2 + 5.0 }] [expr { $y2 + 5.0 }]] $core]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
    if { ![$blockage isSoft] && $bx1 <= [lindex $wanted 0] && $by1 <= [lindex $wanted 1]
         && $bx2 >= [lindex $wanted 2] && $by2 >= [lindex $wanted 3] } {
      set covered 1
    }
  }
  rule $covered "[$macro getName] has a keep-out of 5 um or more"

  set intruders 0
  foreach inst $cells {
    if { [centre_in $inst $wanted] } {
      incr intruders
    }
  }
  rule [expr { $intruders == 0 }] "[$macro getName]: $intruders cells on the macro or its keep-out"
}

# fences
foreach region [$block getRegions] {
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  set outside 0
  set strangers 0
  foreach boundary [$region getBoundaries] {
    foreach inst $cells {
      set inside [centre_in $inst [box_um $boundary]]
      if { [dict exists $members $inst] && !$inside } {
        incr outside
      }
      if { ![dict exists $members $inst] && $inside && [$region getRegionType] eq "EXCLUSIVE" } {
        incr strangers
      }
    }
  }
  rule [expr { [dict size $members] > 0 && $outside == 0 && $strangers == 0 }] \
    "fence [$region getName]: [dict size $members] members, $outside outside, $strangers other cells inside"
}

# routing layers
set tech [ord::get_db_tech]
rule [expr { $::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "TopMetal1" }] \
  "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target Metal2 to TopMetal1"
set top_metal2 {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "TopMetal2" } {
        dict set top_metal2 [$net getName] 1
      }
    }
  }
}
if { $level eq "demod" } {
  rule [expr { [lsort [dict keys $top_metal2]] eq {VDD VSS} }] \
    "TopMetal2 carries only the supplies: [lsort [dict keys $top_metal2]]"
} else {
  rule [expr { [dict size $top_metal2] == 0 }] "nothing on TopMetal2"
}

# ports
proc pin_edge { bterm } {
  global die_lx die_ly die_ux die_uy
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      if { abs($y2 - $die_uy) < 0.01 } { lappend edges north }
      if { abs($y1 - $die_ly) < 0.01 } { lappend edges south }
      if { abs($x1 - $die_lx) < 0.01 } { lappend edges west }
      if { abs($x2 - $die_ux) < 0.01 } { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers { bterm } {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# scan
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

# loads of a net, looking through buffers and inverters that repair adds
proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
      set output [[$iterm getInst] getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend loads {*}[loads_of [$output getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  return $loads
}

# the driver of a net behind any buffers and inverters, with the number of
# inversions on the way
proc source_of { net } {
  set inversions 0
  while { $net ne "NULL" } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || [string match "*dbBTerm*" $driver] } {
      return [list $driver $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
      return [list $driver $inversions]
    }
    if { [string match "sg13g2_inv*" $master] } {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list NULL $inversions]
}

set flops {}
set plain_flops {}
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if { [regexp {^sg13g2_sdf} $name] } {
    lappend flops $inst
  } elseif { [regexp {^sg13g2_df} $name] } {
    lappend plain_flops $inst
  }
}
rule [expr { [llength $plain_flops] == 0 }] \
  "[llength $flops] scan flops, [llength $plain_flops] flops without scan"

set off_enable 0
foreach flop $flops {
  lassign [source_of [[$flop findITerm SCE] getNet]] driver inversions
  if { ![string match "*dbBTerm*" $driver] || [$driver getName] ne "scan_en" || $inversions % 2 } {
    incr off_enable
  }
}
rule [expr { $off_enable == 0 }] "scan enable of every scan flop from scan_en ($off_enable not)"

# reset trees
# every net that reaches 64 or more asynchronous set and reset pins is a
# buffered tree, with at most eight loads a net and at most eight stages
proc reset_tree { net depth } {
  set fanout 0
  set widest 0
  set loads 0
  set deepest $depth
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
      lassign [reset_tree [[$inst findITerm X] getNet] [expr { $depth + 1 }]] more_loads more_widest more_deepest
      incr loads $more_loads
      set widest [expr { max($widest, $more_widest) }]
      set deepest [expr { max($deepest, $more_deepest) }]
    } else {
      incr loads
    }
  }
  return [list $loads [expr { max($fanout, $widest) }] $deepest]
}

set reset_roots {}
foreach inst $cells {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set net [$iterm getNet]
    while { 1 } {
      set driver [driver_of $net]
      if { $driver eq "NULL" || [string match "*dbBTerm*" $driver]
           || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr reset_roots $net
  }
}
dict for { net count } $reset_roots {
  if { $count < 64 } {
    continue
  }
  lassign [reset_tree $net 0] loads widest deepest
  rule [expr { $widest <= 8 && $deepest <= 8 }] \
    "reset tree of [$net getName]: $loads loads, at most $widest a net, $deepest stages"
}

# chains
# a chain runs from scan_in[i] through SCD and Q of each flop, or through a
# lock-up latch, to scan_out[i]; at the top, a chain that enters a slice's
# scan_in[j] goes on from that slice's scan_out[j], whose inside the slice's
# own check covers. Each level has four chains of its own flops.
set chain_ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    lappend chain_ports $index
  }
}
set self_fed 0
foreach flop $flops {
  lassign [source_of [[$flop findITerm SCD] getNet]] driver inversions
  if { [string match "*dbITerm*" $driver] && [$driver getInst] eq $flop } {
    incr self_fed
  }
}
if { $self_fed == [llength $flops] } {
  puts "note  chains not stitched yet: every SCD takes its own flop's Q, so chains are not judged"
} else {
  set seen {}
  set own_chains 0
  foreach index [lsort -integer $chain_ports] {
    set length 0
    set last ""
    set through {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set ended ""
    while { $net ne "NULL" && $ended eq "" } {
      # a scan input goes before a latch, since a flop of the chain may also
      # feed the store latches of a FIFO
      set next "NULL"
      set latch "NULL"
      foreach load [loads_of $net] {
        if { [string match "*dbBTerm*" $load] } {
          if { [$load getName] eq "scan_out\[$index\]" } {
            set ended [$load getName]
          }
          continue
        }
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if { [$inst isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit] } {
          set next [$inst findITerm "scan_out\[$bit\]"]
          lappend through "[$inst getName]/$pin"
        } elseif { $pin eq "SCD" } {
          set next $inst
        } elseif { $pin eq "D" && [regexp {^sg13g2_dl} [[$inst getMaster] getName]] } {
          set latch $inst
        }
      }
      if { $next eq "NULL" } {
        set next $latch
      }
      if { $ended ne "" || $next eq "NULL" } {
        break
      }
      if { [string match "*dbITerm*" $next] } {
        set net [$next getNet]
        continue
      }
      if { [dict exists $seen $next] } {
        set ended "a loop"
        break
      }
      dict set seen $next $index
      if { [regexp {^sg13g2_sdf} [[$next getMaster] getName]] } {
        incr length
        set last [$next getName]
      }
      set net [[$next findITerm Q] getNet]
    }
    if { $length > 0 } {
      incr own_chains
    }
    set route [expr { [llength $through] ? "through [join $through {, }]" : "$length flops" }]
    rule [expr { [string match "scan_out*" $ended] && $length <= 1200 && ($length > 0 || [llength $through] > 0) }] \
      "chain $index: $route, from scan_in\[$index\] to [expr { $ended eq "" ? "an open end" : $ended }]"
    if { $length > 0 } {
      rule [expr { ![regexp {(^|\.)stage1\y} $last] }] \
        "chain $index does not end on a synchronizer's first stage ($last)"
    }
  }
  set unchained 0
  foreach flop $flops {
    if { ![dict exists $seen $flop] } {
      incr unchained
    }
  }
  rule [expr { $own_chains == 4 && $unchained == 0 }] \
    "$own_chains chains of this level's flops, target 4, $unchained scan flops in no chain"
}

# slice plan
# RAMs flush with the east edge of the core, north strip u_ibuf_ram over
# u_ctx_ram, south strip u_dint_ram0 over u_dint_ram1 over u_dint_ram2, pin
# channels of about 80 um, a column of about 200 um to the west, and every
# signal port on the north edge above that column
if { $level eq "demod_slice" } {
  set memory {}
  foreach wrapper {u_ibuf_ram u_ctx_ram u_dint_ram0 u_dint_ram1 u_dint_ram2} {
    foreach macro $macros {
      if { [string first "$wrapper." [$macro getName]] == 0 } {
        dict set memory $wrapper $macro
      }
    }
    rule [dict exists $memory $wrapper] "RAM of $wrapper present"
  }

  if { [dict size $memory] == 5 } {
    foreach wrapper [dict keys $memory] {
      lassign [box_um [[dict get $memory $wrapper] getBBox]] x1 y1 x2 y2
      dict set west $wrapper $x1
      dict set south $wrapper $y1
      dict set east $wrapper $x2
      dict set north $wrapper $y2
      rule [expr { abs($x2 - $core_ux) < 0.01 }] "$wrapper flush with the east edge of the core"
    }
    set channel_rules [list \
      "u_ibuf_ram at the north edge" [expr { abs([dict get $north u_ibuf_ram] - $core_uy) }] 0.0 0.01 \
      "pin channel under u_ibuf_ram" [expr { [dict get $south u_ibuf_ram] - [dict get $north u_ctx_ram] }] 75.0 90.0 \
      "u_dint_ram2 at the south edge" [expr { abs([dict get $south u_dint_ram2] - $core_ly) }] 0.0 0.01 \
      "pin channel over u_dint_ram2" [expr { [dict get $south u_dint_ram1] - [dict get $north u_dint_ram2] }] 75.0 90.0 \
      "pin channel over u_dint_ram1" [expr { [dict get $south u_dint_ram0] - [dict get $north u_dint_ram1] }] 75.0 90.0 \
      "logic region between the strips" [expr { [dict get $south u_ctx_ram] - [dict get $north u_dint_ram0] }] 300.0 1000.0]
    foreach { text value low high } $channel_rules {
      rule [expr { $value >= $low && $value <= $high }] "$text: [format %.2f $value] um, from $low to $high"
    }

    set facing {u_ibuf_ram south u_ctx_ram south u_dint_ram0 north u_dint_ram1 north u_dint_ram2 north}
    foreach { wrapper side } $facing {
      set macro [dict get $memory $wrapper]
      rule [expr { [pin_side $macro] eq $side }] \
        "$wrapper in [$macro getOrient]: pins face [pin_side $macro], target $side"
    }

    set strip_west [tcl::mathfunc::min {*}[dict values $west]]
    set column [expr { $strip_west - $core_lx }]
    rule [expr { $column >= 180.0 }] "west column [format %.1f $column] um wide, 180 um or more"

    # the lane beside the south strip, from the channel over u_dint_ram2 to
    # the logic region, is a soft blockage that cells leave almost empty
    set lane_ux [expr { $strip_west - $::env(RAM_HALO) }]
    set lane [list [expr { $lane_ux - $::env(SOUTH_LANE_WIDTH) }] [dict get $north u_dint_ram2] \
      $lane_ux [expr { [dict get $north u_dint_ram0] + $::env(RAM_HALO) }]]
    set blocked 0
    foreach blockage [$block getBlockages] {
      lassign [box_um [$blockage getBBox]] bx1 by1 bx2 by2
      if { [$blockage isSoft] && $bx1 <= [lindex $lane 0] + 0.01 && $by1 <= [lindex $lane 1] + 0.01
           && $bx2 >= [lindex $lane 2] - 0.01 && $by2 >= [lindex $lane 3] - 0.01 } {
        set blocked 1
      }
    }
    set lane_cells 0.0
    foreach inst $cells {
      if { [centre_in $inst $lane] } {
        set master [$inst getMaster]
        set lane_cells [expr { $lane_cells + [um [$master getWidth]] * [um [$master getHeight]] }]
      }
    }
    lassign $lane lx1 ly1 lx2 ly2
    set lane_density [expr { 100.0 * $lane_cells / (($lx2 - $lx1) * ($ly2 - $ly1)) }]
    rule [expr { $blocked && $lane_density < 10.0 }] \
      "routing lane beside the south strip, [format %.0f $::env(SOUTH_LANE_WIDTH)] um: soft blockage [expr { $blocked ? "present" : "missing" }], [format %.1f $lane_density]% cells"
  }

  set misplaced {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      set ok [expr { [pin_layers $bterm] eq "TopMetal1" && [pin_edge $bterm] eq {north south} }]
      rule $ok "[$bterm getName] pins on TopMetal1 at both ends of the straps"
      continue
    }
    set x [um [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]]
    if { [pin_edge $bterm] ne "north" || $x > $strip_west - 5.0
         || [pin_layers $bterm] ni {Metal2 Metal4} } {
      lappend misplaced [$bterm getName]
    }
  }
  rule [expr { [llength $misplaced] == 0 }] \
    "signal ports on the north edge above the column: [llength $misplaced] elsewhere [lrange $misplaced 0 4]"

  set stray 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"
             || [[$sbox getTechLayer] getName] ne "Metal5" } {
          continue
        }
        set over 0
        foreach macro $macros {
          lassign [box_um [$macro getBBox]] mx1 my1 mx2 my2
          lassign [box_um $sbox] x1 y1 x2 y2
          if { $x1 >= $mx1 - 0.01 && $x2 <= $mx2 + 0.01 && $y1 >= $my1 - 0.01 && $y2 <= $my2 + 0.01 } {
            set over 1
          }
        }
        if { !$over } {
          incr stray
        }
      }
    }
  }
  rule [expr { $stray == 0 }] "Metal5 supply straps only over the RAMs ($stray elsewhere)"
}

# top plan
# slices u_slice0 to u_slice3 in a row, west to east, in R0, under the band,
# with channels of 25 um at most; ports by edge; six TopMetal2 taps a supply
if { $level eq "demod" } {
  set slices {}
  for { set index 0 } { $index < 4 } { incr index } {
    set slice [$block findInst "u_slice$index"]
    rule [expr { $slice ne "NULL" }] "u_slice$index present"
    if { $slice ne "NULL" } {
      lappend slices $slice
      rule [expr { [$slice getOrient] eq "R0" }] "u_slice$index in [$slice getOrient], target R0"
    }
  }
  for { set index 1 } { $index < [llength $slices] } { incr index } {
    lassign [box_um [[lindex $slices [expr { $index - 1 }]] getBBox]] ax1 ay1 ax2 ay2
    lassign [box_um [[lindex $slices $index] getBBox]] bx1 by1 bx2 by2
    set gap [expr { $bx1 - $ax2 }]
    rule [expr { $gap >= 0.0 && $gap <= 25.0 && abs($ay1 - $by1) < 0.01 }] \
      "channel between u_slice[expr { $index - 1 }] and u_slice$index: [format %.2f $gap] um, level rows"
  }
  if { [llength $slices] == 4 } {
    lassign [box_um [[lindex $slices 0] getBBox]] sx1 sy1 sx2 sy2
    set band [expr { $core_uy - $sy2 }]
    rule [expr { $band >= 60.0 }] "band over the slices [format %.1f $band] um tall"
  }

  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      set north_taps 0
      set south_taps 0
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lassign [box_um $box] x1 y1 x2 y2
          if { abs($y2 - $die_uy) < 0.01 } { incr north_taps }
          if { abs($y1 - $die_ly) < 0.01 } { incr south_taps }
        }
      }
      rule [expr { [pin_layers $bterm] eq "TopMetal2" && $north_taps == 3 && $south_taps == 3 }] \
        "$name taps: $north_taps on the north edge and $south_taps on the south, on [pin_layers $bterm]"
      continue
    }
    set side north
    if { [string match "smp_*" $name] } {
      set side west
    } elseif { [string match "rs_*" $name] } {
      set side east
    }
    if { [pin_edge $bterm] ne $side } {
      lappend misplaced $name
    }
  }
  rule [expr { [llength $misplaced] == 0 }] \
    "ports by edge (samples west, byte link east, the rest north): [llength $misplaced] elsewhere [lrange $misplaced 0 4]"
}

# open items fail the release run
set release [expr { [info exists ::env(CHECK_RELEASE)] && $::env(CHECK_RELEASE) eq "1" }]
if { $failures > 0 || ($release && $open_items > 0) } {
  puts "floorplan FAIL: $failures failed, $open_items open[expr { $release ? ", and a release has none open" : "" }]"
  exit 1
} elseif { $open_items > 0 } {
  puts "floorplan OPEN: $open_items failed and listed in signoff/pending"
} else {
  puts "floorplan PASS"
}
