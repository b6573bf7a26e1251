# Floorplan and scan check

# Settings and databases, which a test may replace
proc input {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set settings_file [input CHECK_SETTINGS flow/settings.tcl]
set placed_file [input CHECK_PLACED build/pimd/place.odb]
set start_file [input CHECK_START build/pimd/floorplan.odb]
foreach file [list $settings_file $placed_file $start_file] {
  if {![file exists $file]} {
    puts "check_floorplan: FAIL $file is missing"
    exit 1
  }
}
source $settings_file

# Targets of the specification
set target_utilization 0.53
set target_aspect 1.6
set arrangement_width 1610.0
set arrangement_channel 60.0
set target_macros {
  u_parser.u_table         north west R0
  u_generator.u_list       north east R0
  u_averager.u_averages    south west MX
  u_dwell.u_integrators    south east MX
}
set target_sides {
  west  {s_cfg_* s_smp_* s_spec_*}
  east  {m_rpt_* m_res_*}
  south {clk rst_n scan_en scan_in* scan_out*}
}
set target_chains 8
set target_signal_top Metal5
set target_supply_top TopMetal1
set chip_only_layer TopMetal2
set synchronizer u_reset_sync.*

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "check_floorplan: ok   $text"
  } else {
    puts "check_floorplan: FAIL $text"
    incr ::failures
  }
}

# Hold the settings to the targets
puts "check_floorplan: settings $settings_file"
verdict [expr {$core_utilization == $target_utilization}] "settings: utilization $core_utilization"
verdict [expr {$core_aspect == $target_aspect}] "settings: aspect $core_aspect"
verdict [expr {$arrangement_a_width == $arrangement_width && $arrangement_b_channel == $arrangement_channel}] \
  "settings: arrangement A from $arrangement_a_width um, B channel $arrangement_b_channel um"
set places {}
foreach {path row end orientation} $target_macros {
  lappend places $path $row $end
}
verdict [expr {[list {*}$macro_places] eq $places}] "settings: macro places"
set planned [dict create west $west_pins east $east_pins]
foreach side {west east} {
  verdict [expr {[dict get $planned $side] eq [dict get $target_sides $side]}] "settings: $side pins [dict get $planned $side]"
}
verdict [expr {[lsort $south_pins] eq [lsort [dict get $target_sides south]]}] "settings: south pins $south_pins"
verdict [expr {$scan_chain_count == $target_chains}] "settings: $scan_chain_count scan chains"
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
lassign $signal_layers bottom top
verdict [expr {$bottom in $layers && $top eq $target_signal_top}] "settings: signals on $bottom to $top"
verdict [expr {$supply_top_layer eq $target_supply_top && $chip_layer eq $chip_only_layer}] \
  "settings: supply pins on $supply_top_layer, $chip_layer left to the chip"

# Open the placed design and the floorplan it started from
read_db $placed_file
set block [ord::get_db_block]
set start [odb::dbDatabase_create]
odb::read_db $start $start_file
set start_block [[$start getChip] getBlock]
puts "check_floorplan: placed $placed_file, start $start_file"
proc microns {value} {
  expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Size the core from the synthesized cells and macros, without the tie cells that came later
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {$area / ($core_width * $core_height)}]
# The outline is fixed at RTL freeze, so later RTL changes move the start's utilization. Hold it within half a
# point of the target (0.5337 after the parser's error registers).
verdict [expr {abs($utilization - $target_utilization) <= 0.005}] \
  [format "start: utilization %.4f of a %.2f x %.2f um core" $utilization $core_width $core_height]
verdict [expr {abs($core_width / $core_height - $target_aspect) <= 0.01}] \
  [format "start: aspect %.3f, long side west to east" [expr {$core_width / $core_height}]]
set start_core [$start_block getCoreArea]
verdict [expr {[$start_core dx] == [$core dx] && [$start_core dy] == [$core dy]}] "placed: core as at the start"

# Find the macros by instance path
set arrangement [expr {$core_width >= $arrangement_width ? "A" : "B"}]
puts "check_floorplan: arrangement $arrangement"
foreach {path row end orientation} $target_macros {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
      lappend found $inst
    }
  }
  verdict [expr {[llength $found] == 1}] "macro $path found once"
  set macro($row,$end) [lindex $found 0]
  set orient($row,$end) $orientation
}

# Hold each macro to its corner and orientation
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach row {north south} {
  foreach end {west east} {
    set inst $macro($row,$end)
    if {$inst eq ""} {
      continue
    }
    set box [$inst getBBox]
    set inset 0
    if {$arrangement eq "B" && $end eq "east"} {
      set inset [expr {[[$macro($row,west) getBBox] getDY] + round($arrangement_channel * [$block getDbUnitsPerMicron])}]
    }
    set x [expr {$end eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set y [expr {$row eq "south" ? [$box yMin] - [$core yMin] - $inset : [$core yMax] - [$box yMax] - $inset}]
    verdict [expr {abs($x) <= $grid && abs($y) <= $grid && [$inst getOrient] eq $orient($row,$end)}] \
      [format "macro %s at the %s-%s place, %s (off by %.3f, %.3f um)" [$inst getName] $row $end [$inst getOrient] \
        [microns $x] [microns $y]]

    # Keep rows out of the halo
    set halo [$inst getHalo]
    verdict [expr {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0}] "macro [$inst getName] has a halo"
    if {$halo eq "NULL"} {
      continue
    }
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    set inside 0
    foreach site_row [$block getRows] {
      set area_box [$site_row getBBox]
      if {[$area_box xMin] < $x1 && $x0 < [$area_box xMax] && [$area_box yMin] < $y1 && $y0 < [$area_box yMax]} {
        incr inside
      }
    }
    verdict [expr {$inside == 0}] "macro [$inst getName] keeps $inside rows in its halo"
  }
}

# Find each signal pin's side
set die [$block getDieArea]
set sides {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$port getBBox]
  set side none
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box yMax] == [$die yMax]} { set side north }
  dict set sides [$port getName] [list $side [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Hold the pins to their sides, each group of a side apart from the next
dict for {side patterns} $target_sides {
  set previous ""
  foreach pattern $patterns {
    set names [lsearch -all -inline -glob [dict keys $sides] $pattern]
    set wrong [lmap name $names {
      if {[lindex [dict get $sides $name] 0] eq $side} continue
      set name
    }]
    verdict [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
      "pins $pattern: [llength $names] on the $side side[expr {[llength $wrong] ? ", not [join $wrong {, }]" : ""}]"
    if {$side eq "south" || ![llength $names]} {
      continue
    }
    set heights [lmap name $names { lindex [dict get $sides $name] 1 }]
    set high [tcl::mathfunc::max {*}$heights]
    set low [tcl::mathfunc::min {*}$heights]
    if {$previous ne ""} {
      verdict [expr {$high < $previous}] "pins $pattern lie south of the group before"
    }
    set previous $low
  }
}
set unplanned [lmap name [dict keys $sides] {
  set planned 0
  foreach pattern [concat {*}[dict values $target_sides]] {
    if {[string match $pattern $name]} { set planned 1 }
  }
  if {$planned} continue
  set name
}]
verdict [expr {[llength $unplanned] == 0}] "every signal pin has a planned side ([llength $unplanned] left)"

# Keep the south pins in the channel east of the south-west macro
set from [[$macro(south,west) getBBox] xMax]
set to [expr {$arrangement eq "A" ? [[$macro(south,east) getBBox] xMin] : [$core xMax]}]
set outside [lmap name [dict keys $sides] {
  lassign [dict get $sides $name] side y x
  if {$side ne "south" || ($x > $from && $x < $to)} continue
  set name
}]
verdict [expr {[llength $outside] == 0}] "south pins lie in the channel ([llength $outside] outside)"

# Collect the pins that a net reaches through buffers
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } else {
        lappend found $pin
      }
    }
    foreach port [$net getBTerms] {
      lappend found $port
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
    if {[string match sg13g2_sdf* [$master getName]]} {
      dict set flops [$inst getName] 0
    } else {
      lappend kept [$inst getName]
    }
  }
}
set unexpected [lmap name $kept {
  if {[string match $synchronizer $name]} continue
  set name
}]
verdict [expr {[llength $unexpected] == 0}] \
  "every flip-flop but the synchronizer's is a scan flip-flop ([llength $unexpected] are not)"
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end ""
  set fault ""
  while {$net ne "NULL"} {
    set pins [reached $net]
    set next {}
    foreach pin $pins {
      if {[string match *dbBTerm* $pin]} {
        if {[$pin getName] eq "scan_out\[$chain\]"} {
          set end [$pin getName]
        }
      } elseif {[[$pin getMTerm] getName] eq "SCD"} {
        lappend next [$pin getInst]
      }
    }
    if {$end ne ""} {
      break
    }
    if {[llength $next] != 1} {
      set fault "[llength $next] scan inputs after $length flip-flops"
      break
    }
    set inst [lindex $next 0]
    if {![dict exists $flops [$inst getName]] || [dict get $flops [$inst getName]]} {
      set fault "[$inst getName] is no scan flip-flop or sits in two chains"
      break
    }
    dict set flops [$inst getName] [expr {$chain + 1}]
    set last [$inst getName]
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  verdict [expr {$end ne "" && $fault eq "" && $length > 0 && ![string match $synchronizer $last]}] \
    "chain $chain: scan_in\[$chain\] to scan_out\[$chain\] through $length flip-flops $fault"
}
set unstitched [llength [lmap {name chain} $flops {
  if {$chain} continue
  set name
}]]
verdict [expr {$unstitched == 0}] "every scan flip-flop sits in a chain ([dict size $flops] flip-flops, $unstitched left out)"

# Drive every scan enable from scan_en
set enables {}
foreach pin [reached [[$block findBTerm scan_en] getNet]] {
  if {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SCE"} {
    dict set enables [[$pin getInst] getName] 1
  }
}
set missing [llength [lmap name [dict keys $flops] {
  if {[dict exists $enables $name]} continue
  set name
}]]
verdict [expr {$missing == 0}] "scan_en reaches every scan enable ($missing missing)"

# Keep signals at or below the top routing layer and leave the chip's layer empty
set top_level [[[ord::get_db_tech] findLayer $target_signal_top] getRoutingLevel]
set high {}
set chip_shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] eq $chip_only_layer} { incr chip_shapes }
    }
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getName] eq $chip_only_layer} { incr chip_shapes }
        if {[$net getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} { lappend high [$port getName] }
      }
    }
  }
}
verdict [expr {[llength $high] == 0}] "signal pins stay on $target_signal_top and below ([llength $high] above)"
verdict [expr {$chip_shapes == 0}] "nothing on $chip_only_layer ($chip_shapes shapes)"
set supply_layers {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$port getBPins] {
      foreach shape [$pin getBoxes] { dict set supply_layers [[$shape getTechLayer] getName] 1 }
    }
  }
}
verdict [expr {[dict keys $supply_layers] eq [list $target_supply_top]}] "supply pins on [dict keys $supply_layers]"

if {$failures} {
  puts "check_floorplan: FAILED, $failures items"
  exit 1
}
puts "check_floorplan: PASSED"
exit 0
