# Clock tree sizing: the tree's buffers from flow/clock_tree.tcl, found by their names

# Sizes that the balancing may choose, weakest first, and the tolerance it leaves, in ns
set size_ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_tolerance 0.03
set balance_rounds 6

set leaf_buffers {}
set gate_drivers {}
set free_groups {}
set node_buffers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match clock_* $name]} {
    continue
  }
  if {[regexp {^clock_node_(\d+)_\d+$} $name -> level]} {
    dict lappend node_buffers $level $inst
  } elseif {[string match clock_free_group_* $name]} {
    lappend free_groups $inst
  } elseif {[regexp {_driver_\d+$} $name]} {
    lappend gate_drivers $inst
  } elseif {[regexp {_leaf_\d+$} $name]} {
    lappend leaf_buffers $inst
  }
}
puts "clock_balance: [llength $leaf_buffers] leaves, [llength $gate_drivers] gate drivers, [llength $free_groups] free groups, [dict size $node_buffers] levels of nodes"

# Sizing, once the tree is placed and timed with propagated clocks. A buffer's delay follows its load per
# unit of drive, so each buffer is given the size whose load per unit comes nearest to one target, from the
# leaves up, since each size sets the load of the level above. The free registers' group buffers stand in
# for a gate and its driver, two stages: each is then sized one step at a time until its output's arrival
# at the slow corner comes within the tolerance of the drivers' median.
set size_units {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16}
set unit_load 12.0
# The nodes above the gates carry every branch's latency, so they are sized faster
set node_unit_load 8.0

proc slow_arrival {pin_name} {
  set late ""
  set paths [[lindex [[get_pins $pin_name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first " func_slow " " [$path tag] "] >= 0} {
      set late [expr {$late eq "" ? [$path arrival] : max($late, [$path arrival])}]
    }
  }
  $paths finish
  if {$late eq ""} {
    error "clock_tree: no clock arrival at $pin_name"
  }
  return [expr {$late * 1e9}]
}

# Load of a buffer's output net in fF: the pins at the slow corner, and wire at the clock wire's capacitance
# over 1.5 times the half perimeter of the pins, for a tree among several pins
proc net_load {buffer} {
  set net [[$buffer findITerm X] getNet]
  set load 0.0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      set port [[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] liberty_port]
      set load [expr {$load + ($port eq "NULL" ? 3.0 : [get_property $port capacitance])}]
    }
  }
  set box [$net getTermBBox]
  return [expr {$load + 1.5 * [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] * 0.145}]
}

# Resize through the timer, which a plain swap of the master in the database leaves with the old cell
proc resize_buffer {buffer master} {
  replace_cell [get_cells [$buffer getName]] [lindex [get_lib_cells */$master] 0]
}

proc size_by_load {buffers {unit_load ""}} {
  global size_units
  if {$unit_load eq ""} {
    set unit_load $::unit_load
  }
  set counts [dict create]
  foreach buffer $buffers {
    set load [net_load $buffer]
    set best ""
    dict for {master units} $size_units {
      set error [expr {abs(log($load / $units / $unit_load))}]
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    if {$best ne [[$buffer getMaster] getName]} {
      resize_buffer $buffer $best
    }
    dict incr counts $best
  }
  return $counts
}

# Resize movable buffers one step at a time, within ladder, until each output's arrival at the slow corner
# lies within the tolerance of the median over reference buffers' outputs. A buffer whose load exceeds what a
# size may drive (load_limits, fF, for the sinks' clock slew) does not take that size.
set load_limits {sg13g2_buf_1 28 sg13g2_buf_2 60 sg13g2_buf_4 120 sg13g2_buf_8 240 sg13g2_buf_16 480}

proc balance {label movable reference ladder} {
  # reference: output pins whose median arrival is the target
  global balance_tolerance balance_rounds load_limits
  for {set round 1} {$round <= $balance_rounds} {incr round} {
    # A resized driver's net loses its estimated parasitics until they are estimated again
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set sorted [lsort -real [lmap pin $reference { slow_arrival $pin }]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set arrivals [lmap buffer $movable { slow_arrival [$buffer getName]/X }]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set moved 0
    foreach buffer $movable arrival $arrivals {
      set step [expr {$arrival > $median + $balance_tolerance ? 1 : ($arrival < $median - $balance_tolerance ? -1 : 0)}]
      set index [expr {[lsearch $ladder [[$buffer getMaster] getName]] + $step}]
      if {!$step || $index < 0 || $index >= [llength $ladder]} {
        continue
      }
      set master [lindex $ladder $index]
      if {$step < 0 && [net_load $buffer] > [dict get $load_limits $master]} {
        continue
      }
      resize_buffer $buffer $master
      incr moved
    }
    puts [format "clock_tree: %s round %d, median %.3f ns, spread %.3f ns, %d buffers resized" $label $round \
      $median $spread $moved]
    if {!$moved} {
      break
    }
  }
}

proc output_pins {buffers} {
  return [lmap buffer $buffers { string cat [$buffer getName]/X }]
}

proc balance_tree {} {
  global node_buffers gate_drivers free_groups leaf_buffers size_ladder node_unit_load
  puts "clock_tree: leaves sized [size_by_load $leaf_buffers]"
  puts "clock_tree: gate drivers sized [size_by_load $gate_drivers]"
  foreach level [lsort -integer [dict keys $node_buffers]] {
    puts "clock_tree: level $level sized [size_by_load [dict get $node_buffers $level] $node_unit_load]"
  }
  puts "clock_tree: gate-level buffers sized [size_by_load $free_groups]"
  # From the root down: each level of nodes to its own median, the gate-level buffers of the free registers to
  # the gates' outputs, then drivers and leaves. The weaker sizes differ little in input capacitance, so
  # resizing within them leaves the level above alone (a trial that let drivers and leaves take the eight-fold
  # buffer, run t9, gave 0.488 ns of skew against 0.442).
  foreach level [lsort -integer -decreasing [dict keys $node_buffers]] {
    set buffers [dict get $node_buffers $level]
    if {[llength $buffers] > 1} {
      balance "level $level" $buffers [output_pins $buffers] $size_ladder
    }
  }
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]/GCLK
    }
  }
  balance "free gate-level buffers" $free_groups $gates $size_ladder
  set weak [lrange $size_ladder 0 2]
  balance "drivers" $gate_drivers [output_pins $gate_drivers] $weak
  balance "leaves" $leaf_buffers [output_pins $leaf_buffers] $weak
  balance_tails
}

# The pass above balances each level to its own median, so the sinks' arrivals keep two tails (t8: 1.709 to
# 2.150 ns with most sinks within 1.90 to 2.10 ns at the tree stage). The early tail is the sinks whose
# branch is lightly loaded at every stage: a free register alone on its leaf, driver and gate-level buffer,
# all already the weakest buffer. The late tail is the gates whose driver spreads eight leaves over 300 um
# or more, with the driver capped at the four-fold buffer. This last pass works on the sinks themselves: a
# leaf whose sinks lie beyond the tail bound from the sinks' median moves one step, or its driver does
# where the driver's own output is out of line with the other drivers'. Below the weakest buffer the
# ladder goes on with the kit's delay cells, whose output stage is the weakest buffer's, and above the
# four-fold buffer to the eight-fold one. A round that leaves the sinks' spread wider is undone, and the
# pass stops there.
set tail_ladder {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tail_bound 0.10
set tail_rounds 8
dict set load_limits sg13g2_dlygate4sd1_1 28
dict set load_limits sg13g2_dlygate4sd2_1 28

# Slow-corner arrivals at the sinks of a leaf buffer's output, in ns
proc leaf_sink_arrivals {buffer} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/X]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set late ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string first " func_slow " " [$path tag] "] >= 0} {
        set late [expr {$late eq "" ? [$path arrival] : max($late, [$path arrival])}]
      }
    }
    $paths finish
    if {$late eq ""} {
      error "clock_tree: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {$late * 1e9}]
  }
  return $arrivals
}

# Move buffer one step along the tail ladder (step 1 stronger, -1 weaker), within the load limits; 1 if moved
proc tail_step {buffer step} {
  global tail_ladder load_limits
  set index [expr {[lsearch $tail_ladder [[$buffer getMaster] getName]] + $step}]
  if {$index < 0 || $index >= [llength $tail_ladder]} {
    return 0
  }
  set master [lindex $tail_ladder $index]
  if {$step < 0 && [net_load $buffer] > [dict get $load_limits $master]} {
    return 0
  }
  resize_buffer $buffer $master
  return 1
}

proc balance_tails {} {
  global leaf_buffers gate_drivers tail_bound tail_rounds balance_tolerance
  # Each leaf's driver, found through the leaf's input net
  set driver_of [dict create]
  foreach driver $gate_drivers {
    foreach pin [[[$driver findITerm X] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        dict set driver_of [[$pin getInst] getName] $driver
      }
    }
  }
  set best_spread ""
  for {set round 1} {$round <= $tail_rounds + 1} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set leaf_arrivals [dict create]
    set all {}
    foreach leaf $leaf_buffers {
      set arrivals [leaf_sink_arrivals $leaf]
      dict set leaf_arrivals $leaf $arrivals
      lappend all {*}$arrivals
    }
    set all [lsort -real $all]
    set median [lindex $all [expr {[llength $all] / 2}]]
    set spread [expr {[lindex $all end] - [lindex $all 0]}]
    puts [format "clock_tree: tails round %d, sinks %d, median %.3f ns, %.3f to %.3f ns, spread %.3f ns" $round \
      [llength $all] $median [lindex $all 0] [lindex $all end] $spread]
    if {$best_spread ne "" && $spread >= $best_spread} {
      # Undo the last round and stop
      dict for {name master} $best_masters {
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] getName] ne $master} {
          resize_buffer $inst $master
        }
      }
      estimate_parasitics -placement
      puts [format "clock_tree: tails round %d undone, spread back to %.3f ns" $round $best_spread]
      break
    }
    set best_spread $spread
    set best_masters [dict create]
    foreach inst [concat $leaf_buffers $gate_drivers] {
      dict set best_masters [$inst getName] [[$inst getMaster] getName]
    }
    if {$round > $tail_rounds} {
      break
    }
    # Drivers' outputs, to tell a driver out of line from a leaf out of line
    set driver_arrival [dict create]
    foreach driver $gate_drivers {
      dict set driver_arrival $driver [slow_arrival [$driver getName]/X]
    }
    set sorted [lsort -real [dict values $driver_arrival]]
    set driver_median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set moved_drivers {}
    set moved 0
    dict for {leaf arrivals} $leaf_arrivals {
      set late [expr {[tcl::mathfunc::max {*}$arrivals] > $median + $tail_bound}]
      set early [expr {[tcl::mathfunc::min {*}$arrivals] < $median - $tail_bound}]
      if {$late == $early} {
        continue
      }
      set step [expr {$late ? 1 : -1}]
      set driver [expr {[dict exists $driver_of [$leaf getName]] ? [dict get $driver_of [$leaf getName]] : ""}]
      if {$driver ne "" && $driver in $moved_drivers} {
        continue
      }
      # The driver moves where its own output lies on the same side of the drivers' median as the leaf's sinks
      if {$driver ne "" && $step * ([dict get $driver_arrival $driver] - $driver_median) > $balance_tolerance &&
          [tail_step $driver $step]} {
        lappend moved_drivers $driver
        incr moved
      } elseif {[tail_step $leaf $step]} {
        incr moved
      }
    }
    puts "clock_tree: tails round $round, [llength $moved_drivers] drivers and [expr {$moved - [llength $moved_drivers]}] leaves resized"
    if {!$moved} {
      break
    }
  }
}
