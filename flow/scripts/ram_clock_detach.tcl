# ram clock pins off the tree
# The tree builder would clock every RAM with the flops around it. Each RAM
# clock pin is cut loose here and hung back on the tree, ahead of its read
# data registers, once the tree stands (ram_clock_schedule.tcl).
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::ram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "ram clocks: [llength $::ram_clock_pins] clock pins taken off the tree"
