# ports
# samples west and the byte link east, both within the band; the rest north,
# with core_clk at the middle of the edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr { [$die xMax] / double($dbu) }]
set die_uy [expr { [$die yMax] / double($dbu) }]
set core_lx [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set core_uy [expr { [[$block getCoreArea] yMax] / double($dbu) }]

# bus bits in index order
proc bits { base } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { $name eq $base } {
      lappend found [list -1 $name]
    } elseif { [regexp "^${base}\\\[(\\d+)\\\]$" $name -> index] } {
      lappend found [list $index $name]
    }
  }
  if { [llength $found] == 0 } {
    error "pins: no port named $base"
  }
  return [lmap bit [lsort -integer -index 0 $found] { lindex $bit 1 }]
}

# a row of pins along one edge, from start in steps of pitch
proc pin_row { ports edge start pitch layer } {
  set block [ord::get_db_block]
  set die_ux [expr { [[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron]) }]
  set die_uy [expr { [[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron]) }]
  set track [expr { $edge eq "north" ? 0.48 : 0.42 }]
  set position $start
  foreach port $ports {
    set snapped [expr { round($position / $track) * $track }]
    switch $edge {
      north { set location [list $snapped [expr { $die_uy - 0.5 }]] }
      west  { set location [list 0.5 $snapped] }
      east  { set location [list [expr { $die_ux - 0.5 }] $snapped] }
    }
    if { $edge eq "north" } {
      set size {0.2 1.0}
    } else {
      set size {1.0 0.2}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
}

set slice_width [expr { [[[ord::get_db] findMaster demod_slice] getWidth] / double($dbu) }]
set core_ly [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set band_ly [expr { $core_ly + [[[ord::get_db] findMaster demod_slice] getHeight] / double($dbu) + $::env(SLICE_HALO) }]

# samples, eight channels of 13 bits each, channel 0 to the north
set samples {}
for { set channel 0 } { $channel < 8 } { incr channel } {
  lappend samples "smp_valid\[$channel\]" "smp_seg_sync\[$channel\]" "smp_field_sync\[$channel\]"
  for { set bit [expr { 10 * $channel + 9 }] } { $bit >= 10 * $channel } { incr bit -1 } {
    lappend samples "smp_data\[$bit\]"
  }
}
set pitch [expr { floor(($core_uy - $band_ly - 10.0) / [llength $samples] / 0.42) * 0.42 }]
pin_row [lreverse $samples] west [expr { $band_ly + 5.0 }] $pitch Metal3

# byte link
set link [concat [bits rs_ready] [bits rs_valid] [bits rs_sop] [bits rs_channel] [bits rs_data]]
pin_row $link east [expr { $band_ly + 20.0 }] 4.2 Metal3

# scan ports of each slice
for { set index 0 } { $index < 4 } { incr index } {
  set ports {}
  for { set bit [expr { 4 * $index }] } { $bit < 4 * $index + 4 } { incr bit } {
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set slice_x [expr { $core_lx + $index * ($slice_width + $::env(SLICE_CHANNEL)) }]
  pin_row $ports north [expr { $slice_x + 230.0 }] 2.88 Metal4
}

# the middle of the north edge
set west_half [concat [bits ahb_haddr] [bits ahb_htrans] [bits ahb_hwrite] [bits ahb_hsize] \
  [bits ahb_hsel] [bits ahb_hready] [bits ahb_hwdata] [bits hresetn] [bits hclk]]
set east_half [concat [bits core_rst_n] [bits test_mode] [bits scan_en] [bits scan_clk] \
  {scan_in[16]} {scan_out[16]} {scan_in[17]} {scan_out[17]} {scan_in[18]} {scan_out[18]} \
  {scan_in[19]} {scan_out[19]} [bits ahb_hresp] [bits ahb_hreadyout] [bits ahb_hrdata]]
set middle [expr { $die_ux / 2.0 }]
set pitch 2.88
pin_row $west_half north [expr { $middle - 3 * $pitch - [llength $west_half] * $pitch }] $pitch Metal4
pin_row core_clk north $middle $pitch Metal4
pin_row $east_half north [expr { $middle + 4 * $pitch }] $pitch Metal4

set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    error "pins: port [$bterm getName] has no place"
  }
  incr placed
}
puts "pins: $placed ports placed"
