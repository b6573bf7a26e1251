# Clock tree report: cells by size and level, levels, wire by net class and an estimate of the clock
# network's power at the typical corner
#
# TREE_DB names the database (default: the final one). Wire is the half perimeter of each net's pins' box,
# routed or not, so that trees compare at any stage. Power takes the workload's activity of each
# clock gate's output from TREE_ACTIVITY (the activity file that the sign-off command wrote for the power
# check at the build's grade, by default build/signoff/pimd_150/activity/activity.tcl at the 150 MHz grade and
# build/signoff/pimd/activity/activity.tcl at 140 MHz); a copy of a gate takes its original's activity, found
# through the enable net they share, and every ungated clock net toggles twice a period. Without the file
# the script stops, since full activity everywhere would overstate the gated branches several times.

source flow/settings.tcl
set database [expr {[info exists ::env(TREE_DB)] ? $::env(TREE_DB) : "$build_dir/final.odb"}]
set activity_config [expr {$grade == 140 ? "pimd" : "pimd_$grade"}]
set activity_file [expr {[info exists ::env(TREE_ACTIVITY)] ? $::env(TREE_ACTIVITY) :
  "build/signoff/$activity_config/activity/activity.tcl"}]
puts "clock_tree_report: $database"
foreach file [list $database $activity_file] {
  if {![file exists $file]} {
    puts "clock_tree_report: FAIL $file is missing"
    exit 1
  }
}

# The typical libraries are read ahead of the flow's, whose scenes then follow
set ::clock_tree_built 1
set typ_libs [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap master $macro_masters { string cat $sram_dir/lib/${master}_typ_1p20V_25C.lib }]]
foreach lib $typ_libs {
  read_liberty $lib
}
source flow/open.tcl
define_scene func_typ -mode func -liberty $typ_libs
read_db $database
read_mode_sdc func $func_sdc
source $rc_script
set_routing_layers -signal [join $signal_layers -]
estimate_parasitics -placement
set block [ord::get_db_block]
set period [expr {$clock_period_ps * 1e-12}]

# Walk the tree from the clock pin: each cell's level (the trunk's first repeater is 1), master and class
proc is_gate {inst} { string match sg13g2_*lgcp_* [[$inst getMaster] getName] }
# The tree's cells with one input A and one output X: buffers, and the delay cells that the cts stage may put
# in a light branch
proc is_buffer {inst} { regexp {^sg13g2_(buf|dlygate4sd[123])_\d+$} [[$inst getMaster] getName] }
set port_net [[$block findBTerm clk] getNet]
set queue [list [list $port_net 0]]
set cells {}
set sink_levels {}
set net_class [dict create]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level
  set drives_sink 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[is_gate $inst] || [is_buffer $inst]} {
      set output [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
      # A dummy load of the tree builder has no output net
      lappend cells [list $inst [expr {$level + 1}] $output]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$level + 1}]]
      }
    } else {
      set drives_sink 1
      dict incr sink_levels $level
    }
  }
  dict set net_class $net [expr {$drives_sink ? "leaf" : "inner"}]
}

# Cells by master and level, and levels of the sinks
set by_master [dict create]
set by_level [dict create]
set area 0.0
foreach cell $cells {
  lassign $cell inst level
  set master [[$inst getMaster] getName]
  dict incr by_master $master
  dict incr by_level "$level $master"
  set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
puts [format "clock_tree_report: %d clock cells, %.1f um2" [llength $cells] $area]
dict for {master count} $by_master {
  puts [format "clock_tree_report: cells %-16s %5d" $master $count]
}
foreach key [lsort -dictionary [dict keys $by_level]] {
  puts [format "clock_tree_report: level %-2s %-16s %5d" {*}$key [dict get $by_level $key]]
}
dict for {level count} $sink_levels {
  puts "clock_tree_report: $count sinks behind $level clock cells"
}

# Wire by net class: the port's net, nets out of gates, nets that reach sinks, the other inner nets
set wire [dict create]
set wire_nets [concat [list $port_net] [lsearch -all -inline -not [lmap cell $cells { lindex $cell 2 }] NULL]]
foreach net $wire_nets {
  set driver [$net getFirstOutput]
  if {$net eq $port_net} {
    set class port
  } elseif {[is_gate [$driver getInst]]} {
    set class "gate output"
  } else {
    set class [dict get $net_class $net]
  }
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
  dict set wire $class [expr {[dict exists $wire $class] ? [dict get $wire $class] + $length : $length}]
}
dict for {class length} $wire {
  puts [format "clock_tree_report: wire %-12s %10.0f um, half perimeter of the pins' boxes" $class $length]
}

# Activity: each gate's output from the workload, through the enable net to copies; twice a period elsewhere
namespace eval ::so {}
source $activity_file
set clock_density [expr {2.0 / $period}]
set gate_activity [dict create]
foreach cell $cells {
  set inst [lindex $cell 0]
  set key [string map {\\ {}} [$inst getName]].GCLK
  if {[is_gate $inst] && [info exists ::so::activity($key)]} {
    dict set gate_activity [[$inst findITerm GATE] getNet] $::so::activity($key)
  }
}
set domain [dict create $port_net [list $clock_density 0.5]]
set missing 0
foreach cell $cells {
  lassign $cell inst level output
  set input [[$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]] getNet]
  set in_activity [dict get $domain $input]
  if {[is_gate $inst]} {
    set enable [[$inst findITerm GATE] getNet]
    if {[dict exists $gate_activity $enable]} {
      set out_activity [dict get $gate_activity $enable]
    } else {
      puts "clock_tree_report: FAIL no workload activity for clock gate [$inst getName]"
      incr missing
      set out_activity $in_activity
    }
  } else {
    set out_activity $in_activity
  }
  if {$output ne "NULL"} {
    dict set domain $output $out_activity
  }
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$inst getName]/[[$pin getMTerm] getName]
    if {[[$pin getMTerm] getName] eq "GATE" || [$pin getNet] eq "NULL"} {
      continue
    }
    set activity [expr {[$pin isOutputSignal] ? $out_activity : ([$pin getNet] eq $input ? $in_activity : [list 0 0])}]
    sta::set_power_pin_activity [get_pins $name] {*}$activity
  }
}

# Power of each clock cell at the typical corner, by level
set scene [sta::find_scene func_typ]
set power_level [dict create]
set total {0 0 0 0}
foreach cell $cells {
  lassign $cell inst level
  set power [sta::instance_power [get_cells [$inst getName]] $scene]
  set total [lmap sum $total part $power { expr {$sum + $part} }]
  set kind [expr {[is_gate [lindex $cell 0]] ? "gates" : "buffers"}]
  dict set power_level "$level $kind" [expr {([dict exists $power_level "$level $kind"] ? [dict get $power_level "$level $kind"] : 0) + [lindex $power 3]}]
}
foreach key [lsort -dictionary [dict keys $power_level]] {
  puts [format "clock_tree_report: power level %-2s %-8s %8.3f mW" {*}$key [expr {[dict get $power_level $key] * 1e3}]]
}
lassign $total internal switching leakage sum
puts [format "clock_tree_report: clock power estimate %.3f mW (internal %.3f, switching %.3f, leakage %.4f) at the typical corner" \
  [expr {$sum * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts "FIGURE clock_power_estimate_mw [format %.3f [expr {$sum * 1e3}]]"
if {$missing} {
  puts "clock_tree_report: FAILED"
  exit 1
}
puts "clock_tree_report: done"
exit 0
