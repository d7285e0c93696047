# result line
set mode [expr {[info exists ::env(RESET_ARCS_MODE)] ? $::env(RESET_ARCS_MODE) : "-"}]
set corner [expr {[info exists ::env(RESET_ARCS_CORNER)] ? $::env(RESET_ARCS_CORNER) : "-"}]

proc finish {reasons} {
  global mode corner
  if {[llength $reasons]} {
    puts "RESET_ARCS FAIL $mode $corner: [join $reasons {; }]"
    exit 1
  }
  puts "RESET_ARCS PASS $mode $corner"
  exit 0
}

# inputs
foreach name {RESET_ARCS_MODE RESET_ARCS_CORNER RESET_ARCS_SDC RESET_ARCS_LIBS RESET_ARCS_TOP_NETLIST
              RESET_ARCS_SLICE_NETLIST RESET_ARCS_TOP_SPEF RESET_ARCS_SLICE_SPEF RESET_ARCS_EXCEPTIONS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    finish [list "$name is not set"]
  }
}
set files [concat $::env(RESET_ARCS_LIBS) $::env(RESET_ARCS_SDC) $::env(RESET_ARCS_TOP_NETLIST) \
             $::env(RESET_ARCS_SLICE_NETLIST) $::env(RESET_ARCS_TOP_SPEF) $::env(RESET_ARCS_SLICE_SPEF) \
             $::env(RESET_ARCS_EXCEPTIONS)]
foreach file $files {
  if {![file readable $file]} {
    finish [list "no file $file"]
  }
}

# exceptions
# Patterns match like get_cells and get_ports, with * and ? only, so the
# brackets of bus indices are literal.
proc literal_brackets {pattern} {
  string map {\\ \\\\ [ \\[ ] \\]} $pattern
}

set exceptions {}
set number 0
set stream [open $::env(RESET_ARCS_EXCEPTIONS)]
foreach line [split [read $stream] "\n"] {
  incr number
  set text [string trim [lindex [split $line #] 0]]
  if {$text eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(.+)$} $text -> flop_pattern port_pattern reason]} {
    close $stream
    finish [list "exceptions line $number needs a flop pattern, a port pattern and a reason"]
  }
  lappend exceptions [dict create line $number flop [literal_brackets $flop_pattern] \
                        port [literal_brackets $port_pattern] text "$flop_pattern $port_pattern" \
                        reason $reason used 0]
}
close $stream
puts "exceptions: [llength $exceptions] from $::env(RESET_ARCS_EXCEPTIONS)"

# design
foreach lib $::env(RESET_ARCS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(RESET_ARCS_SLICE_NETLIST)
read_verilog $::env(RESET_ARCS_TOP_NETLIST)
link_design demod

set slices [get_cells -quiet -filter "ref_name == demod_slice" *]
if {[llength $slices] == 0} {
  finish [list "the top netlist holds no demod_slice"]
}
set slice_names [lmap slice $slices { get_full_name $slice }]
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    finish [list "[get_full_name $slice] has no netlist and stands as a black box"]
  }
}

read_spef $::env(RESET_ARCS_TOP_SPEF)
foreach slice $slice_names {
  read_spef -path $slice $::env(RESET_ARCS_SLICE_SPEF)
}

# the timer leaves out set and clear arcs unless told
set sta_preset_clear_arcs_enabled 1

# clock tree
# built when no net reaches more than 8 slice flop clock pins, as in the
# flat timing check
set fanout_limit 8
set flop_count 0
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] ni $slice_names} {
    continue
  }
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
    continue
  }
  incr flop_count
  dict incr sinks [get_full_name [get_nets -of_objects $pin]]
}
set widest ""
set largest 0
dict for {net count} $sinks {
  if {$count > $largest} {
    set widest $net
    set largest $count
  }
}
set tree_built [expr {$flop_count > 0 && $largest <= $fanout_limit}]
if {$tree_built} {
  set ::clock_tree_built 1
} else {
  puts "clocks are ideal: no clock tree is built ($widest drives $largest flop clock pins)"
}

# constraints
# Output ports keep the budgets of the SDC, which this check is about.
read_sdc $::env(RESET_ARCS_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# asynchronous pins
set async_pins [get_pins -quiet -of_objects [all_registers -cells] -filter "name == RESET_B || name == SET_B"]
puts "asynchronous pins: [llength $async_pins]"
if {[llength $async_pins] == 0} {
  finish [list "no register has a RESET_B or SET_B pin"]
}

# launching flops
# A raw reset port reaches the tree only through an OR with the last flop of
# its delay chain, so its fall changes nothing until that flop falls, and
# paths from input ports are not timed. Tie cells and pins with nothing
# behind them are dropped as well.
set edge_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set edge_clock_pins [get_full_name $pin] 1
}
set launch_pins {}
set skipped_ports {}
foreach pin [get_fanin -to $async_pins -flat -startpoints_only] {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    lappend skipped_ports $name
  } elseif {[dict exists $edge_clock_pins $name]} {
    dict set launch_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
}
puts "ports not timed: [lsort -unique $skipped_ports]"
if {[dict size $launch_pins] == 0} {
  finish [list "no edge-triggered register reaches an asynchronous pin"]
}
foreach flop [lsort [dict keys $launch_pins]] {
  set clocks [lmap clock [get_property [dict get $launch_pins $flop] clocks] { get_name $clock }]
  puts "launching $flop ([join [lsort -unique $clocks] {, }])"
}

# paths
# one worst path from each launching flop's clock pin through any
# asynchronous pin to each output port
set outputs [all_outputs]
set failures {}
set late_count 0
set worst_late ""
set path_count 0
foreach flop [lsort [dict keys $launch_pins]] {
  set paths [find_timing_paths -path_delay max -from [dict get $launch_pins $flop] -through $async_pins \
               -to $outputs -group_path_count [llength $outputs] -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
  set ends {}
  foreach path $paths {
    set port [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend failures "unreadable slack '$slack' from $flop to $port"
      continue
    }
    if {![dict exists $ends $port] || $slack < [dict get $ends $port]} {
      dict set ends $port $slack
    }
  }
  if {[dict size $ends] == 0} {
    puts "arcs $flop: no output port reached"
    continue
  }

  set groups {}
  set flop_worst ""
  foreach port [lsort -dictionary [dict keys $ends]] {
    incr path_count
    set slack [dict get $ends $port]
    set reason ""
    for {set index 0} {$index < [llength $exceptions]} {incr index} {
      set exception [lindex $exceptions $index]
      if {[string match [dict get $exception flop] $flop] && [string match [dict get $exception port] $port]} {
        lset exceptions $index [dict set exception used 1]
        if {$reason eq ""} {
          set reason [dict get $exception reason]
        }
      }
    }
    if {$slack >= 0} {
      set state met
    } elseif {$reason ne ""} {
      set state "excepted: $reason"
    } else {
      set state LATE
      incr late_count
      if {$flop_worst eq "" || $slack < [lindex $flop_worst 0]} {
        set flop_worst [list $slack $port]
      }
      if {$worst_late eq "" || $slack < [lindex $worst_late 0]} {
        set worst_late [list $slack $flop $port]
      }
    }
    puts [format "  %-48s %-16s %8.3f ns %s" $flop $port $slack $state]

    set bus [regsub {\[\d+\]$} $port ""]
    if {![dict exists $groups $bus]} {
      dict set groups $bus [dict create ports 0 late 0 excepted 0 worst $slack worst_port $port]
    }
    dict with groups $bus {
      incr ports
      if {$state eq "LATE"} {
        incr late
      } elseif {$state ne "met"} {
        incr excepted
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_port $port
      }
    }
  }
  dict for {bus group} $groups {
    dict with group {
      puts [format "arcs %s -> %s: %d ports, worst %.3f ns at %s, %d late, %d excepted" \
              $flop $bus $ports $worst $worst_port $late $excepted]
    }
  }
  if {$flop_worst ne ""} {
    report_checks -path_delay max -from [dict get $launch_pins $flop] -through $async_pins \
      -to [get_ports [lindex $flop_worst 1]] -digits 3 -fields {slew cap fanout}
  }
}

# verdict
if {$path_count == 0} {
  lappend failures "no path from a launching flop through an asynchronous pin to an output port"
}
if {$late_count} {
  lassign $worst_late slack flop port
  lappend failures [format "%d late paths, worst %.3f ns from %s to %s" $late_count $slack $flop $port]
}
foreach exception $exceptions {
  if {![dict get $exception used]} {
    lappend failures "exception on line [dict get $exception line] ([dict get $exception text]) matches no path"
  }
}
finish $failures
