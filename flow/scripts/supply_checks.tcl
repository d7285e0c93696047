# supply checks on the grid as built
# every supply pin of a placed or unplaced cell must be on a net of its kind,
# and each net's shapes, macro pins included, must form one connected grid
set block [ord::get_db_block]
set failures {}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $kind } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}

foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    lappend failures "$net grid: $message"
  }
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if { [llength $failures] > 0 } {
  error "supply checks: [llength $failures] faults"
}
