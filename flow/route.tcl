# Routing

source flow/open.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  namespace eval ::clock_arrival { set referenced {} }
  read_mode_sdc $mode $sdc
}
source $rc_script
source flow/checks.tcl
set_dont_use $place_dont_use
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Take the tree's non-default rules off its nets, because repair under incremental global routing
# underflows an edge's usage on them (GRT-0228)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Derate the routing layers. Metal2 carries most of the cells' pin access, so it is kept the emptiest to keep
# detailed routing short.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and report the congestion
global_route -congestion_iterations 100 -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair antennas with diodes, leaving a margin on the ratio
set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement
global_connect
tee -file $report_dir/route_global_antennas.txt {check_antennas}

# Repair the timing that global routing moved, then reroute what changed
estimate_parasitics -global_routing
report_slack route_global
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -skip_buffering
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repair.rpt
  global_connect
  estimate_parasitics -global_routing
}
report_slack route_repaired
write_db $build_dir/global_route.odb

# Go on to detailed routing only when timing is nearly met, because each later repair costs a full reroute.
# Setup reads about 0.6 ns worse at global route than once extracted, which sets the floor.
set setup_floor -0.5
set hold_floor -0.05
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$setup < $setup_floor || $hold < $hold_floor} {
  error [format "route: global route leaves setup %.3f ns and hold %.3f ns, below %.2f and %.2f" \
    $setup $hold $setup_floor $hold_floor]
}

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Repair the antennas that the detailed wires still break, and route the diodes
set round 0
while {[check_antennas -report_file $report_dir/route_antennas.txt] && $round < 3} {
  incr round
  repair_antennas $diode_cell -iterations 1 -ratio_margin 30
  global_connect
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
}

# Report the routed design
write_db $build_dir/route.odb
tee -file $report_dir/route_area.txt {report_design_area}
