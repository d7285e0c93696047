# connectivity of a netlist or database, for the patch search
# Each line is an instance (I name master x y), one of its signal pins
# (C instance pin net) or a port (B port net direction). Filler cells, which
# have no signal pin, are left out.
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ECO_DUMP_SOURCE)
if { [file extension $source] eq ".odb" } {
  read_db $source
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $source
  link_design $::env(DESIGN_NAME)
}

set block [ord::get_db_block]
set out [open $::env(ECO_DUMP_FILE) w]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    lappend pins "C [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
  }
  if { [llength $pins] == 0 } {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out "I [$inst getName] [[$inst getMaster] getName] $x $y"
  puts $out [join $pins "\n"]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && ![$net isSpecial] } {
    puts $out "B [$bterm getName] [$net getName] [$bterm getIoType]"
  }
}
close $out
puts "connectivity of [llength [$block getInsts]] instances in $::env(ECO_DUMP_FILE)"
