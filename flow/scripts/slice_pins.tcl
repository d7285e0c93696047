# ports
# every signal port stands on the north edge above the west column, in the
# order of the top's band from the samples at the west to the bytes at the east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set port_order {
  smp_valid smp_seg_sync smp_field_sync smp_data
  cfg_enable cfg_mu_ff cfg_mu_fb
  test_mode scan_en scan_in
  core_rst_n core_clk
  scan_out
  bist_en bist_write bist_read bist_pattern bist_addr bist_fail
  sts_ready sts_idle sts_segment sts_overflow sts_discard sts_switch_done sts_switch_cycles
  byte_valid byte_sop byte_data
}

# bus bits in index order
set ports {}
foreach base $port_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { $name eq $base } {
      lappend bits [list -1 $name]
    } elseif { [regexp "^${base}\\\[(\\d+)\\\]$" $name -> index] } {
      lappend bits [list $index $name]
    }
  }
  if { [llength $bits] == 0 } {
    error "pins: no port named $base"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [lsearch -exact $ports [$bterm getName]] < 0 } {
    error "pins: port [$bterm getName] has no place in the order"
  }
}

# the column ends 10 um short of the west halo of the RAM strips
set ram_width [expr { [[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / double($dbu) }]
set column_lx [expr { [$core xMin] / double($dbu) + 10.0 }]
set column_ux [expr { [$core xMax] / double($dbu) - $ram_width - $::env(RAM_HALO) - 10.0 }]

# the clock keeps two empty tracks of pitch on either side
set track 0.48
set slots [expr { [llength $ports] + 4 }]
set pitch [expr { floor(($column_ux - $column_lx) / ($slots - 1) / $track) * $track }]
set x [expr { ceil($column_lx / $track) * $track }]
set y [expr { [$die yMax] / double($dbu) - 0.5 }]

foreach port $ports {
  if { $port eq "core_clk" } {
    set x [expr { $x + 2 * $pitch }]
  }
  place_pin -pin_name $port -layer Metal4 -location [list $x $y] -pin_size {0.2 1.0} \
    -force_to_die_boundary
  set x [expr { $x + $pitch }]
  if { $port eq "core_clk" } {
    set x [expr { $x + 2 * $pitch }]
  }
}

puts "pins: [llength $ports] ports from x $column_lx at a pitch of $pitch um"
