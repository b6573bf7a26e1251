# Clock skew over all sinks

source flow/settings.tcl
set database [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "$build_dir/final.odb"}]
set skew_limit 0.6
# The tree's own target at the slow corner, reported beside the check's limit
set skew_target 0.45
set sram_count 4
puts "clock_skew: $database"
if {![file exists $database]} {
  puts "clock_skew: FAIL $database is missing"
  exit 1
}

# Open the functional mode with propagated clocks at both corners
set ::clock_tree_built 1
source flow/open.tcl
read_db $database
read_mode_sdc func $func_sdc
source $rc_script
set_routing_layers -signal [join $signal_layers -]
set spef_dir $build_dir/views
if {[file exists $spef_dir/pimd_slow.spef] && [file exists $spef_dir/pimd_fast.spef]} {
  read_spef -corner func_slow $spef_dir/pimd_slow.spef
  read_spef -corner func_fast $spef_dir/pimd_fast.spef
  puts "clock_skew: parasitics from $spef_dir"
} else {
  estimate_parasitics -placement
  puts "clock_skew: parasitics estimated from placement"
}
sta::worst_slack_cmd max

# Collect the register clock pins and every SRAM clock pin
set sinks [lmap pin [get_pins -quiet [sta::all_registers -clock_pins]] { get_full_name $pin }]
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "A_CLK"} {
        lappend macro_pins [$inst getName]/[[$pin getMTerm] getName]
      }
    }
  }
}
foreach pin $macro_pins {
  if {$pin ni $sinks} { lappend sinks $pin }
}
set gates 0
set counted {}
foreach name $sinks {
  if {[string match *gcp* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
    incr gates
  } else {
    lappend counted $name
  }
}
puts "clock_skew: [llength $counted] sinks, [llength $macro_pins] of them SRAM clock pins, $gates clock gates left out"

# Sink groups by place
set core [$block getCoreArea]
set edge_band [ord::microns_to_dbu 150.0]
set edge_west [expr {[$core xMin] + $edge_band}]
set edge_east [expr {[$core xMax] - $edge_band}]

# Take the late arrival of the rising edge at each sink and corner
set failures 0
foreach scene {func_slow func_fast} {
  set times {}
  foreach name $counted {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set late ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string first " $scene " " [$path tag] "] >= 0 && [string match "*clock prop*" [$path tag]]} {
        set late [expr {$late eq "" ? [$path arrival] : max($late, [$path arrival])}]
      }
    }
    $paths finish
    if {$late eq ""} {
      puts "clock_skew: FAIL $name has no propagated clock at $scene"
      incr failures
      continue
    }
    lappend times [list [expr {$late * 1e9}] $name]
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] early early_pin
  lassign [lindex $times end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times { lindex $time 0 }]] / [llength $times]}]
  set macro_times [lmap time $times { if {[lindex $time 1] ni $macro_pins} continue; format %.3f [lindex $time 0] }]
  set skew [expr {$latest - $early}]
  puts [format "clock_skew: %s insertion %.3f to %.3f ns, mean %.3f ns, SRAM clock pins %s" \
    $scene $early $latest $mean [join $macro_times " "]]
  puts "clock_skew: $scene earliest $early_pin, latest $latest_pin"

  # Report each sink group: the SRAMs, the registers within the edge band of the west and east edges, the rest
  set groups [dict create sram {} west {} east {} rest {}]
  foreach time $times {
    lassign $time arrival name
    if {$name in $macro_pins} {
      dict lappend groups sram $arrival
      continue
    }
    set x [[[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getBBox] xMin]
    if {$x < $edge_west} {
      dict lappend groups west $arrival
    } elseif {$x > $edge_east} {
      dict lappend groups east $arrival
    } else {
      dict lappend groups rest $arrival
    }
  }
  dict for {group arrivals} $groups {
    if {![llength $arrivals]} {
      puts "clock_skew: $scene group $group has no sinks"
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "clock_skew: %s group %-4s %5d sinks, insertion %.3f to %.3f ns, skew %.3f ns" \
      $scene $group [llength $arrivals] $low $high [expr {$high - $low}]]
  }
  set verdict [expr {$skew <= $skew_limit ? "ok  " : "FAIL"}]
  puts [format "clock_skew: %s %s skew %.3f ns, limit %.1f ns, margin %.3f ns" $verdict $scene $skew $skew_limit \
    [expr {$skew_limit - $skew}]]
  if {$skew > $skew_limit} { incr failures }
  if {$scene eq "func_slow"} {
    puts [format "clock_skew: %s the tree's target of %.2f ns at the slow corner, by %.3f ns" \
      [expr {$skew <= $skew_target ? "meets" : "misses"}] $skew_target [expr {abs($skew_target - $skew)}]]
  }
  puts "FIGURE clock_skew_${scene}_ns [format %.3f $skew]"
}
if {[llength $macro_pins] != $sram_count} {
  puts "clock_skew: FAIL [llength $macro_pins] SRAM clock pins found, $sram_count expected"
  incr failures
}

if {$failures} {
  puts "clock_skew: FAILED"
  exit 1
}
puts "clock_skew: PASSED"
exit 0
