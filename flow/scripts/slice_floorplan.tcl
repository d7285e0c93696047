# memory strips
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc memory_of { wrapper } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK"
         && [string first "$wrapper." [$inst getName]] == 0 } {
      return $inst
    }
  }
  error "floorplan: no memory macro under $wrapper"
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

set ram_master [[memory_of u_ibuf_ram] getMaster]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set channel $::env(RAM_CHANNEL)
set ram_x [expr { $core_ux - $ram_width }]

# flush east, north strip from the north edge down, south strip from the
# south edge up; a RAM in R0 has its pins on its south edge, in MX on its north
set placement [list \
  u_ibuf_ram  [expr { $core_uy - $ram_height }] R0 \
  u_ctx_ram   [expr { $core_uy - 2 * $ram_height - $channel }] R0 \
  u_dint_ram2 $core_ly MX \
  u_dint_ram1 [expr { $core_ly + $ram_height + $channel }] MX \
  u_dint_ram0 [expr { $core_ly + 2 * ($ram_height + $channel) }] MX]

foreach { wrapper y orient } $placement {
  place_macro -macro_name [[memory_of $wrapper] getName] \
    -location [list $ram_x $y] -orientation $orient -exact
}

# halos
# a hard keep-out around each RAM leaves room to reach its pins and keeps
# cells off the edges of its Metal1 to Metal4 obstruction
set halo $::env(RAM_HALO)
foreach { wrapper y orient } $placement {
  set x1 [expr { max($ram_x - $halo, $core_lx) }]
  set y1 [expr { max($y - $halo, $core_ly) }]
  set x2 $core_ux
  set y2 [expr { min($y + $ram_height + $halo, $core_uy) }]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# routing lane beside the south strip
# About 250 nets of u_dint_ram1 and u_dint_ram2 leave their channels westward
# and climb the column to the logic region. A soft blockage keeps global
# placement out of the lane that they need, and legalization may still use it.
set strip_top [expr { $core_ly + 3 * $ram_height + 2 * $channel + $halo }]
set lane $::env(SOUTH_LANE_WIDTH)
create_blockage -region [list [expr { $ram_x - $halo - $lane }] [expr { $core_ly + $ram_height }] \
  [expr { $ram_x - $halo }] $strip_top] -soft

# wrapper cells
# each wrapper's own cells, with the gates in front of them that serve
# nothing else (the access logic of the RAM and the tie cells), form one
# group
proc wrapper_cells { wrapper memory } {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { $inst ne $memory && [string first "$wrapper." [$inst getName]] == 0 } {
      dict set members $inst 1
    }
  }
  for { set depth 0 } { $depth < 4 } { incr depth } {
    foreach target [concat [dict keys $members] [list $memory]] {
      foreach iterm [$target getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if { ![$driver isOutputSignal] } {
            continue
          }
          set cell [$driver getInst]
          if { [dict exists $members $cell] || [$cell isBlock]
               || [regexp {^sg13g2_s?df} [[$cell getMaster] getName]] } {
            continue
          }
          set private 1
          foreach output [$cell getITerms] {
            if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
              continue
            }
            if { [llength [[$output getNet] getBTerms]] > 0 } {
              set private 0
            }
            foreach load [[$output getNet] getITerms] {
              set owner [$load getInst]
              if { [$load isInputSignal] && $owner ne $memory && ![dict exists $members $owner] } {
                set private 0
              }
            }
          }
          if { $private } {
            dict set members $cell 1
          }
        }
      }
    }
  }
  return [dict keys $members]
}

# fences
# the cells of a RAM that faces a pin channel are fenced in that channel, and
# the fence is exclusive, so that no other logic crowds the channel mouth. A
# RAM that faces the logic gets an inclusive strip of 30 um beside its pins,
# which other cells may share.
set flop_depth 30.0
set fences [list \
  u_ibuf_ram  EXCLUSIVE [expr { $core_uy - $ram_height - $channel + $halo }] [expr { $core_uy - $ram_height - $halo }] \
  u_ctx_ram   INCLUSIVE [expr { $core_uy - 2 * $ram_height - $channel - $halo - $flop_depth }] [expr { $core_uy - 2 * $ram_height - $channel - $halo }] \
  u_dint_ram2 EXCLUSIVE [expr { $core_ly + $ram_height + $halo }] [expr { $core_ly + $ram_height + $channel - $halo }] \
  u_dint_ram1 EXCLUSIVE [expr { $core_ly + 2 * $ram_height + $channel + $halo }] [expr { $core_ly + 2 * ($ram_height + $channel) - $halo }] \
  u_dint_ram0 INCLUSIVE [expr { $core_ly + 3 * $ram_height + 2 * $channel + $halo }] [expr { $core_ly + 3 * $ram_height + 2 * $channel + $halo + $flop_depth }]]

foreach { wrapper kind y1 y2 } $fences {
  set memory [memory_of $wrapper]
  set region [odb::dbRegion_create $block "${wrapper}_cells"]
  $region setRegionType $kind
  odb::dbBox_create $region [expr { round($ram_x * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($core_ux * $dbu) }] [expr { round($y2 * $dbu) }]
  set group [odb::dbGroup_create $region "${wrapper}_cells"]
  set members [wrapper_cells $wrapper $memory]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: [llength $members] cells of $wrapper fenced at y $y1 to $y2 ($kind)"
}

# read data registers
# every data-out pin reaches its register flop through at most three gates
# (none while the read data clock is gated), and all are fixed in the rows
# next to the pin: the gates in the nearest row, the flops of alternate pins
# in the two rows beyond, since a flop is wider than the pin pitch. The nets
# between them are marked dont-touch, because a repair buffer would join no
# fence and be placed outside the channel.

# the cells from a net to the first flop D pin, at most depth gates deep
proc path_to_flop { net depth } {
  foreach load [$net getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    set cell [$load getInst]
    if { [regexp {^sg13g2_s?df} [[$cell getMaster] getName]] } {
      if { [[$load getMTerm] getName] eq "D" } {
        return [list $cell]
      }
      continue
    }
    if { $depth == 0 || [$cell isBlock] } {
      continue
    }
    set output [$cell getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set rest [path_to_flop [$output getNet] [expr { $depth - 1 }]]
    if { [llength $rest] > 0 } {
      return [concat [list $cell] $rest]
    }
  }
  return {}
}

set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
foreach { wrapper y orient } $placement {
  set memory [memory_of $wrapper]
  if { $orient eq "R0" } {
    set edge [expr { $y - $halo }]
  } else {
    set edge [expr { $y + $ram_height + $halo }]
  }

  set rows {}
  foreach row [$block getRows] {
    lassign [list [microns [[$row getBBox] yMin]] [microns [[$row getBBox] yMax]]] row_y1 row_y2
    if { $orient eq "R0" && $row_y2 <= $edge + 0.001 } {
      lappend rows [list [expr { $edge - $row_y2 }] $row]
    } elseif { $orient eq "MX" && $row_y1 >= $edge - 0.001 } {
      lappend rows [list [expr { $row_y1 - $edge }] $row]
    }
  }
  set rows [lmap item [lrange [lsort -real -index 0 $rows] 0 2] { lindex $item 1 }]

  set bits {}
  foreach iterm [$memory getITerms] {
    if { [string match "A_DOUT*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      set cells [path_to_flop [$iterm getNet] 3]
      if { [llength $cells] > 0 } {
        set pin_box [$iterm getBBox]
        lappend bits [list [microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]] $cells]
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }

  set count 0
  foreach bit [lsort -real -index 0 $bits] {
    lassign $bit pin_x cells
    set gates [lrange $cells 0 end-1]
    set gate_width 0.0
    foreach gate $gates {
      set gate_width [expr { $gate_width + [microns [[$gate getMaster] getWidth]] }]
    }
    set x [expr { $pin_x - $gate_width / 2.0 }]
    foreach cell $cells {
      if { $cell eq [lindex $cells end] } {
        set row [lindex $rows [expr { 1 + $count % 2 }]]
        set x [expr { $pin_x - [microns [[$cell getMaster] getWidth]] / 2.0 }]
      } else {
        set row [lindex $rows 0]
      }
      set row_x [microns [[$row getBBox] xMin]]
      set snapped [expr { $row_x + round(($x - $row_x) / $site_width) * $site_width }]
      $cell setOrient [$row getOrient]
      $cell setLocation [expr { round($snapped * $dbu) }] [[$row getBBox] yMin]
      $cell setPlacementStatus FIRM
      set x [expr { $x + [microns [[$cell getMaster] getWidth]] }]
    }
    foreach gate [lrange $cells 0 end-1] {
      [[$gate getFirstOutput] getNet] setDoNotTouch 1
    }
    incr count
  }
  puts "floorplan: $count read data registers of $wrapper fixed beside their pins"
}
