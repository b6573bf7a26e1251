# Utilization by stage

source flow/settings.tcl
set start_file [expr {[info exists ::env(UTIL_START)] ? $::env(UTIL_START) : "$build_dir/floorplan.odb"}]
set stages {place cts route final}
# The outline is fixed at RTL freeze, so later RTL changes move the start's utilization. Allow half a point
# (0.5337 after the parser's error registers), as the floorplan check does.
set start_tolerance 0.005
set failures 0

# Add up cell and macro area over the core, without fill, tie or antenna cells where asked
proc utilization {file {skip {}}} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [llength [lmap pattern $skip { if {![string match $pattern [$master getName]]} continue }]]} {
      continue
    }
    set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
  odb::dbDatabase_destroy $database
  return [list $count $cells $macros $core_area [expr {($cells + $macros) / $core_area}]]
}

# Hold the start to the specification's 53%, counted before tie cells as the floorplan sized it
puts "utilization: start $start_file"
if {![file exists $start_file]} {
  puts "utilization: FAIL $start_file is missing"
  exit 1
}
lassign [utilization $start_file {sg13g2_tie*}] count cells macros core_area start
set verdict [expr {abs($start - $core_utilization) <= $start_tolerance ? "ok  " : "FAIL"}]
puts [format "utilization: %s start %.2f%% of a %.0f um2 core (%d cells, %.0f um2, macros %.0f um2), target %.0f%%" \
  $verdict [expr {100 * $start}] $core_area $count $cells $macros [expr {100 * $core_utilization}]]
if {$verdict eq "FAIL"} { incr failures }
puts "FIGURE start_utilization_pct [format %.2f [expr {100 * $start}]]"

# Report the growth at every saved stage
foreach stage $stages {
  set file $build_dir/$stage.odb
  if {![file exists $file]} {
    puts "utilization: $stage not built"
    continue
  }
  lassign [utilization $file] count cells macros core_area used
  puts [format "utilization: %-6s %6.2f%%, %d cells, %.0f um2 of cells" $stage [expr {100 * $used}] $count $cells]
  puts "FIGURE ${stage}_utilization_pct [format %.2f [expr {100 * $used}]]"
}

if {$failures} {
  puts "utilization: FAILED"
  exit 1
}
puts "utilization: PASSED"
exit 0
