# Timing repair on the routed design

source flow/open.tcl

# Start the first round from the routed database and each later round from the round before, because nets
# that repair changes are estimated from placement and move again once routed
set eco_round $::env(ECO_ROUND)
set start [expr {$eco_round == 1 ? "route" : "eco_[expr {$eco_round - 1}]"}]
set stage eco_$eco_round
read_db $build_dir/$start.odb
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
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Extract the routed wires in a session of its own, because extraction rewrites the router's patches, which
# detailed routing then reads as diagonal wires (DRT-1010). Nets that repair changes fall back to the
# placement estimate.
set eco_dir $build_dir/eco
file mkdir $eco_dir
exec env EXTRACT_DB=$build_dir/$start.odb EXTRACT_PREFIX=$eco_dir/pimd_$start \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
foreach mode {func shift} {
  read_spef -corner ${mode}_slow $eco_dir/pimd_${start}_slow.spef
  read_spef -corner ${mode}_fast $eco_dir/pimd_${start}_fast.spef
}
report_slack ${stage}_extracted
tee -file $report_dir/${stage}_extracted_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# List each net's pins with their cells and places, so that the nets that repair touches can be found
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend list [$inst getName]/[[$pin getMTerm] getName]/[[$inst getMaster] getName]/[join [$inst getLocation] ,]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Repair slew, capacitance, setup and hold with small margins, and reroute only what changed
set before [net_pins]
global_route -start_incremental

# The clock tree stage keeps every clock net within the fanout limit of 8 and every sink near its driver, so
# the ECO adds no clock buffer; it only reports a clock net that breaks either rule, for the sign-off's clocks
# check to judge.
set clock_reach [ord::microns_to_dbu $clock_sink_reach]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  set box [$driver getBBox]
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    incr loads
    set pin_box [$pin getBBox]
    set distance [expr {abs([$pin_box xMin] - [$box xMin]) + abs([$pin_box yMin] - [$box yMin])}]
    if {$distance > $clock_reach && ![regexp {^sg13g2_(buf|dlygate4sd[123])_} [[[$pin getInst] getMaster] getName]]} {
      puts "eco: clock sink [[$pin getInst] getName] lies [ord::dbu_to_microns $distance] um from its driver"
    }
  }
  if {$loads > 8} {
    puts "eco: clock net [$net getName] drives $loads sinks"
  }
}
# Upsize each clock leaf whose sinks' clock-pin slew at the slow corner, from the extracted wires, exceeds
# clock_slew_limit. The sign-off command holds clock pins to 150 ps at the typical corner, about 0.24 ns at
# the slow one here (r10: 0.270 ns slow for 167.8 ps typical), and the tree stage sizes leaves from an
# estimate of their wire. A resized leaf keeps its place and nets; legalization and rerouting follow below.
set clock_slew_limit 0.20
# The next stronger output stage for each leaf cell; the tree stage's delay cells have the weakest buffer's
set leaf_upsize {sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_2
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
sta::set_cmd_scene [sta::find_scene func_slow]
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^clock_.*_leaf_\d+$} [$inst getName]]} {
    continue
  }
  set worst 0.0
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if {![$pin isOutputSignal]} {
      set worst [expr {max($worst, [get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] slew_max_rise])}]
    }
  }
  if {$worst > $clock_slew_limit && [dict exists $leaf_upsize $master]} {
    set bigger [dict get $leaf_upsize $master]
    puts [format "eco: clock leaf %s, sink slew %.3f ns at the slow corner, %s to %s" [$inst getName] $worst $master $bigger]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    incr upsized
  } elseif {$worst > $clock_slew_limit} {
    puts [format "eco: clock leaf %s, sink slew %.3f ns at the slow corner, already %s, the strongest leaf" \
      [$inst getName] $worst $master]
  }
}
puts "eco: $upsized clock leaves upsized for their sinks' slew"
if {$upsized} {
  # A resized cell leaves the parasitics read from the extraction inconsistent (EST-0104): read them again
  estimate_parasitics -placement
  foreach mode {func shift} {
    read_spef -corner ${mode}_slow $eco_dir/pimd_${start}_slow.spef
    read_spef -corner ${mode}_fast $eco_dir/pimd_${start}_fast.spef
  }
}
repair_design -slew_margin 15 -cap_margin 15

# Upsize each buffer that still drives a slew violation, because repair_design leaves such a net as it is
# (r24: a sg13g2_buf_1 that the first round added for the scan enable's fanout drives a clock-gate copy 218 um
# away at 1.08 ns, against 1 ns)
set slew_upsize {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}
tee -variable slew_violators {report_check_types -max_slew -violators}
set slew_drivers {}
foreach {match pin_name} [regexp -all -inline -line {^(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} \
  $slew_violators] {
  set inst_name [string map {[ \\[ ] \\]} [file dirname $pin_name]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [set pin [$inst findITerm [file tail $pin_name]]] eq "NULL"} {
    puts "eco: slew violator $pin_name not found"
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $slew_drivers [$driver getInst]] < 0} {
    lappend slew_drivers [$driver getInst]
  }
}
foreach inst $slew_drivers {
  set master [[$inst getMaster] getName]
  if {[dict exists $slew_upsize $master]} {
    set bigger [dict get $slew_upsize $master]
    puts "eco: slew driver [$inst getName], $master to $bigger"
    $inst swapMaster [[ord::get_db] findMaster $bigger]
  } else {
    puts "eco: slew driver [$inst getName] is $master, left as it is"
  }
}
if {[llength $slew_drivers]} {
  estimate_parasitics -placement
  foreach mode {func shift} {
    read_spef -corner ${mode}_slow $eco_dir/pimd_${start}_slow.spef
    read_spef -corner ${mode}_fast $eco_dir/pimd_${start}_fast.spef
  }
}

# Buffer each SRAM output that still drives more than its Liberty limit, at the macro's pin, because repair
# leaves nets from macros alone
set output_buffer sg13g2_buf_4
tee -variable violators {report_check_types -max_capacitance -violators}
set buffered {}
foreach {match inst_name pin_name} [regexp -all -inline -line {^(\S+)/(A_DOUT\[\d+\])\s} $violators] {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || "$inst_name/$pin_name" in $buffered} {
    continue
  }
  lappend buffered $inst_name/$pin_name
  set pin [$inst findITerm $pin_name]
  set net [$pin getNet]
  set name [regsub -all {\W} $inst_name/$pin_name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_buffer] ${name}_buffer]
  set output [odb::dbNet_create $block ${name}_buffered]
  foreach load [$net getITerms] {
    if {$load ne $pin} {
      $load disconnect
      $load connect $output
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [$pin getBBox]
  set macro_box [$inst getBBox]
  set gap [ord::microns_to_dbu 2.0]
  if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
    set y [expr {[$macro_box yMin] - $gap - [[$buffer getMaster] getHeight]}]
  } else {
    set y [expr {[$macro_box yMax] + $gap}]
  }
  $buffer setLocation [$box xMin] $y
  $buffer setPlacementStatus PLACED
}
puts "eco: [llength $buffered] SRAM outputs buffered at the macro"
if {[llength $buffered]} {
  global_connect
  detailed_placement
}
# No buffer removal on the routed block: removing a buffer joins two routed nets, and the resizer then builds
# the joined net from the global routes, which stopped r11b's first round with RSZ-0074 on the stall's fanout
# net24321 (its driver and one load share a routing cell). Sizing, pin swaps and cloning remain.
# From the third round on, aim 0.15 ns high, because in r22's second round the rerouted nets lost 0.143 ns
# against their placement estimates
set setup_margin [expr {$eco_round < 3 ? 0.05 : 0.15}]
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed by repair"
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
global_connect

# Route only when repair changed a net, because each detailed route reruns the router's first passes
if {$changed} {
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

  # Repair the antennas that the new wires break
  set diode_cell sg13g2_antennanp
  set round 0
  while {[check_antennas -report_file $report_dir/${stage}_antennas.txt] && $round < 3} {
    incr round
    repair_antennas $diode_cell -iterations 1 -ratio_margin 30
    global_connect
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
  }
}

# Report the repaired design from a fresh extraction
write_db $build_dir/$stage.odb
exec env EXTRACT_DB=$build_dir/$stage.odb EXTRACT_PREFIX=$eco_dir/pimd_$stage \
  openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
foreach mode {func shift} {
  read_spef -corner ${mode}_slow $eco_dir/pimd_${stage}_slow.spef
  read_spef -corner ${mode}_fast $eco_dir/pimd_${stage}_fast.spef
}
report_slack $stage
tee -file $report_dir/${stage}_electrical.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report_dir/${stage}_area.txt {report_design_area}
