# Setup timing of one database at a grade's period

source flow/settings.tcl
set database $::env(GRADE_DB)
set parasitics $::env(GRADE_PARASITICS)
set clock [expr {[info exists ::env(GRADE_CLOCK)] ? $::env(GRADE_CLOCK) : "propagated"}]
set path_report [expr {[info exists ::env(GRADE_PATHS)] ? $::env(GRADE_PATHS) : ""}]
set slack_limit [expr {[info exists ::env(GRADE_SLACK_MAX)] ? $::env(GRADE_SLACK_MAX) : 0.0}]
puts "grade_timing: $database at grade $grade ($func_sdc), $clock clock, parasitics $parasitics"
if {![file exists $database]} {
  puts "grade_timing: FAIL $database is missing"
  exit 1
}

# Open the functional mode, with propagated clocks once the tree is built
set ::clock_tree_built [expr {$clock eq "propagated"}]
source flow/open.tcl
read_db $database
read_mode_sdc func $func_sdc
source $rc_script
set_routing_layers -signal [join $signal_layers -]
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef -corner func_slow $build_dir/views/pimd_slow.spef
    read_spef -corner func_fast $build_dir/views/pimd_fast.spef
  }
  default {
    puts "grade_timing: FAIL unknown parasitics $parasitics"
    exit 1
  }
}

# Sort each endpoint below the slack limit (0 ns, the failing ones, by default) into a class by what it is and where its worst path starts
proc endpoint_class {path} {
  set pin [get_property $path endpoint]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name $pin]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [string match *gcp* [get_property $cell ref_name]]} {
    return clock_gate_enable
  }
  if {$cell eq ""} {
    return output_port
  }
  if {[llength [get_ports -quiet $start]]} {
    return input_port
  }
  if {[string match u_averager.* $end]} {
    return averager
  }
  return [lindex [split $end .] 0]
}

set scene [sta::find_scene func_slow]
set ends [find_timing_paths -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $slack_limit]
set classes [dict create]
foreach path $ends {
  set slack [get_property $path slack]
  set class [endpoint_class $path]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 1e9 {}]
  }
  lassign [dict get $classes $class] count total worst worst_ends
  if {$slack < $worst} {
    set worst $slack
    set worst_ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set classes $class [list [incr count] [expr {$total + $slack}] $worst $worst_ends]
}
set listed [llength $ends]

# Report the scene's figures and each class
set wns [expr {[sta::worst_slack_scene $scene max] * 1e9}]
set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
set hold [expr {[sta::worst_slack_scene [sta::find_scene func_fast] min] * 1e9}]
puts [format "grade_timing: func_slow setup WNS %.3f ns, TNS %.1f ns, %d endpoints below %.3f ns; func_fast hold WNS %.3f ns" \
  $wns $tns $listed $slack_limit $hold]
puts [format "grade_timing: %-22s %9s %9s %9s  %s" class endpoints "TNS ns" "worst ns" "worst endpoint"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count total worst worst_ends
  lassign $worst_ends start end
  puts [format "grade_timing: %-22s %9d %9.2f %9.3f  %s from %s" $class $count $total \
    $worst $end $start]
}

# Write the worst path of each class with its wires, slews and clock arrivals
if {$path_report ne ""} {
  set channel [open $path_report w]
  close $channel
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count total worst worst_ends
    lassign $worst_ends start end
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    set channel [open $path_report a]
    puts $channel "== $class: $count endpoints, worst [format %.3f $worst] ns"
    close $channel
    tee -quiet -append -file $path_report [list report_checks -path_delay max -scenes $scene -from $from -to $to \
      -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 3]
  }
  puts "grade_timing: worst paths written to $path_report"
}
