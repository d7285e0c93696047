# inputs, those of the flat timing check
foreach name {FLAT_SDC FLAT_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock paths: $name is not set"
    exit 1
  }
}

# design
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design demod
set slice_names [lmap slice [get_cells -filter "ref_name == demod_slice" *] { get_full_name $slice }]
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slice_names {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# clock stages
# A stage is a cell of the clock network with its input and output pin,
# listed from the slice's clock port down to a net. Each net's list is kept,
# since every flop below a net shares it.
set stages_of [dict create]

proc driver_stage { net } {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match "*gcp*" $ref]} {
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv)_} $ref]} {
      set input A
    } else {
      return {}
    }
    return [list [get_full_name $cell] $ref [get_pins [get_full_name $cell]/$input] $pin]
  }
  return {}
}

proc stages { net } {
  global stages_of
  set name [get_full_name $net]
  if {[dict exists $stages_of $name]} {
    return [dict get $stages_of $name]
  }
  set stage [driver_stage $net]
  if {$stage eq ""} {
    set result {}
  } else {
    set result [concat [stages [get_nets -of_objects [lindex $stage 2]]] [list $stage]]
  }
  dict set stages_of $name $result
  return $result
}

# arrivals of the edge that ends as the flop's rising clock
proc arrivals { pin stages } {
  set rise 1
  set result [list [get_property $pin arrival_max_rise]]
  foreach stage [lreverse $stages] {
    lassign $stage cell ref input output
    set edge [expr {$rise ? "rise" : "fall"}]
    lappend result [get_property $output arrival_max_$edge]
    if {[string match "sg13g2_inv_*" $ref]} {
      set rise [expr {!$rise}]
    }
    set edge [expr {$rise ? "rise" : "fall"}]
    lappend result [get_property $input arrival_max_$edge]
  }
  return [lreverse $result]
}

# slice flops
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slice [lindex [split [get_full_name $pin] /] 0]
  if {$slice ni $slice_names} {
    continue
  }
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  set path [stages [get_nets -of_objects $pin]]
  set times [arrivals $pin $path]
  set arrival [lindex $times end]

  # parts: top to the slice's first cell, trunk to the first gate, gates, behind them
  set top [lindex $times 0]
  set trunk [expr {$arrival - $top}]
  set gate_delay 0.0
  set gates {}
  set buffers 0
  set index 0
  foreach stage $path {
    set input [lindex $times [expr {2 * $index}]]
    set output [lindex $times [expr {2 * $index + 1}]]
    if {[string match "*gcp*" [lindex $stage 1]]} {
      if {$gates eq ""} {
        set trunk [expr {$input - $top}]
      }
      lappend gates [lindex $stage 0]
      set gate_delay [expr {$gate_delay + $output - $input}]
    } else {
      incr buffers
    }
    incr index
  }
  set leaf [expr {$arrival - $top - $trunk - $gate_delay}]
  lappend flops [list [get_full_name $pin] $slice $arrival $top $trunk $gate_delay $leaf $buffers $gates]
}
set flops [lsort -real -index 2 $flops]
set earliest [lindex $flops 0]
set latest [lindex $flops end]
puts [format "clock paths: %d slice flops from %.3f to %.3f ns, spread %.3f ns" [llength $flops] \
  [lindex $earliest 2] [lindex $latest 2] [expr {[lindex $latest 2] - [lindex $earliest 2]}]]

# per-flop table
if {[info exists ::env(CLOCK_PATHS_TABLE)] && $::env(CLOCK_PATHS_TABLE) ne ""} {
  set table [open $::env(CLOCK_PATHS_TABLE) w]
  puts $table "# made by checks/clock_paths.tcl, arrivals at the slow corner in ns"
  puts $table [join {flop slice arrival top trunk gates behind buffers gate} "\t"]
  foreach flop $flops {
    lassign $flop name slice arrival top trunk gate_delay leaf buffers gates
    puts $table [join [list $name $slice [format %.3f $arrival] [format %.3f $top] [format %.3f $trunk] \
      [format %.3f $gate_delay] [format %.3f $leaf] $buffers [expr {$gates eq "" ? "-" : [join $gates ,]}]] "\t"]
  }
  close $table
}

# earliest and latest, part by part
foreach {label flop} [list earliest $earliest latest $latest] {
  lassign $flop name slice arrival top trunk gate_delay leaf buffers gates
  puts [format "clock paths: %s %s at %.3f ns: top %.3f, trunk %.3f, gates %.3f (%s), behind the gates %.3f, %d buffers in the slice" \
    $label $name $arrival $top $trunk $gate_delay [expr {$gates eq "" ? "none" : [join $gates ,]}] $leaf $buffers]
  set pin [get_pins $name]
  set path [stages [get_nets -of_objects $pin]]
  set times [arrivals $pin $path]
  set previous [lindex $times 0]
  puts [format "  %-60s %-16s %8.3f" "[lindex $path 0 0] input" "" $previous]
  set index 0
  foreach stage $path {
    set output [lindex $times [expr {2 * $index + 1}]]
    set next [lindex $times [expr {2 * $index + 2}]]
    puts [format "  %-60s %-16s %8.3f %8.3f  wire %.3f" [lindex $stage 0] [lindex $stage 1] $output \
      [expr {$output - $previous}] [expr {$next - $output}]]
    set previous $next
    incr index
  }
  report_checks -from $pin -unconstrained -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
}

# arrivals in bins of 50 ps
set low [expr {floor([lindex $earliest 2] / 0.05) * 0.05}]
set counts [dict create]
foreach flop $flops {
  set bin [expr {int(([lindex $flop 2] - $low) / 0.05 + 1e-9)}]
  set kind [expr {[lindex $flop 8] eq "" ? "free" : "gated"}]
  dict incr counts "$bin $kind"
}
puts "clock paths: arrivals    free  gated"
for {set bin 0} {$low + $bin * 0.05 <= [lindex $latest 2]} {incr bin} {
  set free [expr {[dict exists $counts "$bin free"] ? [dict get $counts "$bin free"] : 0}]
  set gated [expr {[dict exists $counts "$bin gated"] ? [dict get $counts "$bin gated"] : 0}]
  puts [format "  %.2f-%.2f %6d %6d" [expr {$low + $bin * 0.05}] [expr {$low + ($bin + 1) * 0.05}] $free $gated]
}

# slices
foreach slice $slice_names {
  set own [lsearch -all -inline -index 1 -exact $flops $slice]
  set free [lsearch -all -inline -index 8 -exact $own {}]
  set first [lindex $own 0]
  set last [lindex $own end]
  puts [format "clock paths: %s entry %.3f ns, flops %.3f to %.3f (spread %.3f), free flops %.3f to %.3f, latest %s" \
    $slice [lindex $first 3] [lindex $first 2] [lindex $last 2] [expr {[lindex $last 2] - [lindex $first 2]}] \
    [lindex $free 0 2] [lindex $free end 2] [lindex [split [lindex $last 0] /] 1]]
}

# gates of a kind, indices taken out of the names
set kinds [dict create]
foreach flop $flops {
  lassign $flop name slice arrival top trunk gate_delay leaf buffers gates
  if {$gates eq ""} {
    set kind "free running"
  } else {
    regsub -all {\[\d+\]} [lindex [split [lindex $gates 0] /] 1] {[*]} kind
    regsub {\.u_cell$} $kind "" kind
  }
  dict lappend kinds $kind [list $arrival [expr {$arrival - $top}] $gate_delay [lindex $gates 0] $leaf]
}
puts "clock paths: kind, flops, gates, gate delay, behind the gate, from the slice pin (min mean max), latest arrival (ns)"
set rows {}
dict for {kind items} $kinds {
  set gate_count [llength [lsort -unique [lmap item $items { lindex $item 3 }]]]
  set delays [lsort -real [lmap item $items { lindex $item 2 }]]
  set leaves [lsort -real [lmap item $items { lindex $item 4 }]]
  set latencies [lsort -real [lmap item $items { lindex $item 1 }]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set arrivals [lsort -real [lmap item $items { lindex $item 0 }]]
  lappend rows [list $kind [llength $items] $gate_count [lindex $delays 0] [lindex $delays end] \
    [lindex $leaves 0] [lindex $leaves end] [lindex $latencies 0] $mean [lindex $latencies end] [lindex $arrivals end]]
}
foreach row [lsort -real -decreasing -index 9 $rows] {
  puts [format "  %-48s %5d %3d  %.3f-%.3f  %.3f-%.3f  %.3f %.3f %.3f  %.3f" {*}$row]
}

# gates by their latest flop
set gate_rows [dict create]
foreach flop $flops {
  set gates [lindex $flop 8]
  if {$gates ne ""} {
    dict set gate_rows [lindex $gates 0] $flop
  }
}
set latest_gates [lsort -real -decreasing -index 1 [lmap {gate flop} $gate_rows { list $gate [lindex $flop 2] }]]
puts "clock paths: gates by latest flop: gate, input, delay, output slew, fanout, latest flop (ns)"
foreach item [lrange $latest_gates 0 11] {
  set gate [lindex $item 0]
  set output [get_pins $gate/GCLK]
  set input [get_pins $gate/CLK]
  set fanout [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  puts [format "  %-56s %.3f %.3f %.3f %2d %.3f" $gate [get_property $input arrival_max_rise] \
    [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}] \
    [get_property $output slew_max_rise] $fanout [lindex $item 1]]
}
