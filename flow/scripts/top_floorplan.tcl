# slices
# the four slices stand in a row along the south edge of the core, west to
# east in R0, with plain channels between them; the band of top logic runs
# along the north edge above them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr { [$core xMin] / double($dbu) }]
set core_ly [expr { [$core yMin] / double($dbu) }]
set core_ux [expr { [$core xMax] / double($dbu) }]

set channel $::env(SLICE_CHANNEL)
for { set index 0 } { $index < 4 } { incr index } {
  set slice [$block findInst "u_slice$index"]
  if { $slice eq "NULL" } {
    error "floorplan: no instance u_slice$index"
  }
  set width [expr { [[$slice getMaster] getWidth] / double($dbu) }]
  set height [expr { [[$slice getMaster] getHeight] / double($dbu) }]
  place_macro -macro_name u_slice$index -location [list [expr { $core_lx + $index * ($width + $channel) }] $core_ly] \
    -orientation R0 -exact
}

# keep-out
# no cell stands below the band: one hard blockage covers the slices, the
# channels between them and a halo above them
set band_y [expr { $core_ly + $height + $::env(SLICE_HALO) }]
create_blockage -region [list $core_lx $core_ly $core_ux $band_y]
puts "floorplan: band from y $band_y, slices [format %.2f $width] x [format %.2f $height] um"
