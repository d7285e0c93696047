# scan flops
# every flop of the kit has a scan twin with the same name after an s
# (sg13g2_dfrbpq_1 and sg13g2_sdfrbpq_1). The twin has two more pins, so each
# flop is rebuilt rather than swapped, keeping its name and nets. Until the
# chains are stitched, every SCD pin takes the flop's own Q, which holds the
# flop in shift and adds no net.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port eq "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable eq "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_df} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set swapped 0
foreach flop $flops {
  set name [$flop getName]
  set master_name [[$flop getMaster] getName]
  set scan_master [$db findMaster [regsub {^sg13g2_} $master_name sg13g2_s]]
  if { $scan_master eq "NULL" } {
    error "scan swap: $master_name of $name has no scan twin"
  }

  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }

  set q [[$scan_flop findITerm Q] getNet]
  if { $q eq "NULL" } {
    set q [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $q
  }
  [$scan_flop findITerm SCD] connect $q
  [$scan_flop findITerm SCE] connect $scan_enable

  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

puts "scan swap: $swapped flops now scan flops"
