# placement estimate of one level's parasitics
foreach name {FLAT_LEFS FLAT_LIBS FLAT_DEF FLAT_RC FLAT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS) $::env(FLAT_DEF) $::env(FLAT_RC)] {
  if {![file exists $file]} {
    puts "FLAT FAIL: no file $file"
    exit 1
  }
}

foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_def $::env(FLAT_DEF)
source $::env(FLAT_RC)

file mkdir [file dirname $::env(FLAT_SPEF)]
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
if {![file exists $::env(FLAT_SPEF)] || [file size $::env(FLAT_SPEF)] == 0} {
  puts "FLAT FAIL: no parasitics written to $::env(FLAT_SPEF)"
  exit 1
}
puts "estimated parasitics of [[ord::get_db_block] getName] in $::env(FLAT_SPEF)"
