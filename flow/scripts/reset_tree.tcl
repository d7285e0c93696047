# reset and bist trees
# Placement buffers the reset nets for slew and fanout alone, and its repair
# adds more buffers against crosstalk, which left the slice's reset 17 buffers
# deep and 3.8 ns from its port to the far RAM channels. Every net that
# reaches 64 or more asynchronous set and reset pins is therefore rebuilt
# here, before that repair, as a tree of buffers placed by its loads. The
# slice's bist port registers drive every RAM wrapper in both strips, and the
# setup repair strung them through chains of small inverters with up to
# 1.8 ns of slew, so they get trees too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8

proc is_buffer { inst } {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  return NULL
}

# the net that drives a net through buffers
proc root_of { net } {
  while { 1 } {
    set driver [driver_of $net]
    if { $driver eq "NULL" || [string match "*dbBTerm*" $driver] || ![is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# loads of a net behind its buffers, and the buffers on the way
proc loads_behind { net } {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] } {
      lappend buffers $inst
      lassign [loads_behind [[$inst findITerm X] getNet]] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers {*}$more_buffers
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

proc span { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# points {x y iterm} cut into groups of at most limit, each within reach
# (half its perimeter), by halving across the longer side; groups cut for
# their number are full but one
proc clusters { points limit reach } {
  set count [llength $points]
  if { $count == 1 || ($count <= $limit && [span $points] <= $reach) } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -real -index [expr { $width >= $height ? 0 : 1 }] $points]
  if { $count > $limit } {
    set first [expr { int(ceil(ceil($count / double($limit)) / 2.0)) * $limit }]
  } else {
    set first [expr { $count / 2 }]
  }
  return [concat [clusters [lrange $sorted 0 [expr { $first - 1 }]] $limit $reach] \
    [clusters [lrange $sorted $first end] $limit $reach]]
}

proc buffer_for { load } {
  foreach { cell limit } {sg13g2_buf_2 0.03 sg13g2_buf_4 0.07 sg13g2_buf_8 0.16} {
    if { $load < $limit } {
      return $cell
    }
  }
  return sg13g2_buf_16
}

# one buffer for a cluster, at the centre of its loads unless a place is given
proc cluster_buffer { cluster name { place {} } } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap point $cluster { lindex $point 0 }]
  set ys [lmap point $cluster { lindex $point 1 }]
  if { [llength $place] == 2 } {
    lassign $place x y
  } else {
    set x [expr { round([::tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
    set y [expr { round([::tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  }
  set span [expr { ([tcl::mathfunc::max {*}$xs $x] - [tcl::mathfunc::min {*}$xs $x]
    + [tcl::mathfunc::max {*}$ys $y] - [tcl::mathfunc::min {*}$ys $y]) / double($dbu) }]

  # load estimate in pF: buffer inputs by size, 4 fF for any other pin, and
  # 0.18 fF a micron of wire
  set load [expr { 1.2 * $span * 0.00018 }]
  foreach point $cluster {
    set master [[[lindex $point 2] getInst] getMaster]
    if { [regexp {^sg13g2_buf_(\d+)$} [$master getName] -> strength] } {
      set load [expr { $load + 0.001 * $strength + 0.0015 }]
    } else {
      set load [expr { $load + 0.004 }]
    }
  }

  set pins [lmap point $cluster { sta::db_to_sta_pin [lindex $point 2] }]
  set buffer [insert_buffer -buffer_cell [buffer_for $load] -load_pins $pins \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name $name -net_name $name]
  set inst [sta::sta_to_db_inst $buffer]

  # a leaf cluster inside one fence keeps its buffer there
  set groups [lsort -unique [lmap point $cluster { [[lindex $point 2] getInst] getGroup }]]
  if { [llength $groups] == 1 && [lindex $groups 0] ne "NULL" } {
    [lindex $groups 0] addInst $inst
  }
  return [list $x $y [$inst findITerm A]]
}

proc mark_tree { iterm } {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match "reset_tree_*" [$inst getName]] } {
    $inst setDoNotTouch 1
    set net [[$inst findITerm X] getNet]
    $net setDoNotTouch 1
    foreach load [$net getITerms] {
      mark_tree $load
    }
  }
}

# reset nets: roots that reach 64 or more asynchronous set and reset pins
set counts {}
foreach inst [$block getInsts] {
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      dict incr counts [root_of [$iterm getNet]]
    }
  }
}

set trees {}
dict for { net count } $counts {
  if { $count >= 64 } {
    dict set trees $net reset
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^bist_[a-z]+_q(\[[0-9]+\])?\$} [$inst getName]] } {
    dict set trees [root_of [[$inst findITerm Q] getNet]] bist
  }
}

set index 0
dict for { net kind } $trees {
  lassign [loads_behind $net] loads buffers
  set driver [driver_of $net]

  # old buffers out
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if { $output ne "NULL" && $output ne $net } {
      odb::dbNet_destroy $output
    }
  }

  set nodes {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend nodes [list $x $y $iterm]
  }

  # levels up to the root
  # Each net spans at most 800 um, over which a buffer still gives a sharp
  # edge without repeaters, and the root's own buffer stands at its driver.
  set reach [expr { 800 * $dbu }]
  set level 0
  while { [llength $nodes] > $fanout || [span $nodes] > $reach } {
    set next {}
    foreach cluster [clusters $nodes $fanout $reach] {
      if { [llength $cluster] == 1 } {
        lappend next [lindex $cluster 0]
      } else {
        lappend next [cluster_buffer $cluster ${kind}_tree_${index}_$level]
      }
    }
    if { [llength $next] == [llength $nodes] } {
      break
    }
    set nodes $next
    incr level
  }
  if { [string match "*dbBTerm*" $driver] } {
    set box [[lindex [$driver getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  } else {
    lassign [$driver getAvgXY] found x y
  }
  cluster_buffer $nodes ${kind}_tree_${index}_root [list $x $y]
  incr level

  # The repair would shrink the reset buffers and split their nets again, so
  # a reset tree is dont-touch, but only once it stands, since buffers cannot
  # be put in front of loads on a dont-touch net. A bist tree stays open to
  # the hold repair.
  if { $kind eq "reset" } {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      mark_tree $iterm
    }
  }
  puts "$kind tree: [$net getName], [llength $loads] loads, [llength $buffers] buffers removed, $level levels"
  incr index
}
