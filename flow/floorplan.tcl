# Floorplan

source flow/open.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design_name
read_mode_sdc func $func_sdc
read_mode_sdc shift $shift_sdc

# Remove the buffers that ABC sized for its own load model
remove_buffers

# Add up the synthesized area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Take the frozen core outline, or size the core in whole rows and sites from the synthesized area
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {round(sqrt($core_area / $core_aspect) / $row_height) * $row_height}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
}
lassign $core_margin core_x0 core_y0
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Make tracks on the cells' grid
lassign $track_pitch x_pitch y_pitch
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

# Find the SRAMs by master and instance path
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros $inst
  }
}
foreach {path row end} $macro_places {
  set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $path.*]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAM instances under $path"
  }
  set macro($row,$end) [$block findInst [lindex $found 0]]
}
if {[llength $macros] != [llength $macro_places] / 3} {
  error "floorplan: [llength $macros] SRAM instances, [expr {[llength $macro_places] / 3}] places"
}

# Choose the arrangement from the core width
set arrangement [expr {$core_width >= $arrangement_a_width ? "A" : "B"}]

# Place the rows flush with the core edges, pins facing the core
foreach row {north south} {
  foreach end {west east} {
    set master [$macro($row,$end) getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {$end eq "west" ? $core_x0 : $core_x1 - $width}]
    set inset 0.0
    if {$arrangement eq "B" && $end eq "east"} {
      set inset [expr {[ord::dbu_to_microns [[$macro($row,west) getMaster] getHeight]] + $arrangement_b_channel}]
    }
    if {$row eq "north"} {
      set y [expr {$core_y1 - $height - $inset}]
      set orientation R0
    } else {
      set y [expr {$core_y0 + $inset}]
      set orientation MX
    }
    place_macro -macro_name [$macro($row,$end) getName] -location [list $x $y] -orientation $orientation -exact
    $macro($row,$end) setPlacementStatus FIRM
  }
}

# Keep cells out of the halos
lassign $macro_halo halo_x halo_y
foreach inst $macros {
  odb::dbBox_create $inst [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
    [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Spread a group of pins evenly along one edge, in the order given
proc spread_pins {ports edge from to layer} {
  set count [llength $ports]
  set step [expr {($to - $from) / ($count + 1)}]
  set die [[ord::get_db_block] getDieArea]
  set pitch [lindex $::track_pitch [expr {$edge eq "south" ? 0 : 1}]]
  set index 0
  foreach port $ports {
    incr index
    set along [expr {round(($from + $index * $step) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

# Collect the ports of each edge by pattern, bits in order
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names [lmap port [get_ports $pattern] { get_name $port }]
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

# Place the west and east pins between the macro rows, from north to south
set west_from [expr {[ord::dbu_to_microns [[$macro(south,west) getBBox] yMax]] + $halo_y}]
set west_to [expr {[ord::dbu_to_microns [[$macro(north,west) getBBox] yMin]] - $halo_y}]
# The placer centres each pin on its track half a pin length inside the die, and says so for every pin
suppress_message PPL 70
spread_pins [lreverse [ports_of $west_pins]] west $west_from $west_to $horizontal_pin_layer
set east_from [expr {[ord::dbu_to_microns [[$macro(south,east) getBBox] yMax]] + $halo_y}]
set east_to [expr {[ord::dbu_to_microns [[$macro(north,east) getBBox] yMin]] - $halo_y}]
spread_pins [lreverse [ports_of $east_pins]] east $east_from $east_to $horizontal_pin_layer

# Place the south pins in the channel east of the south-west macro
set channel_from [expr {[ord::dbu_to_microns [[$macro(south,west) getBBox] xMax]] + $halo_x}]
if {$arrangement eq "A"} {
  set channel_to [expr {[ord::dbu_to_microns [[$macro(south,east) getBBox] xMin]] - $halo_x}]
} else {
  set channel_to [expr {$channel_from + $south_channel}]
}
spread_pins [ports_of $south_pins] south $channel_from $channel_to $vertical_pin_layer

# Give every tied input a tie cell of its own
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2.0 $library/$cell/$port
}

# Build the power grid
source flow/pdn.tcl

# Record the sizes
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "synthesized cell area   %12.1f um2" $cell_area]
puts $channel [format "synthesized macro area  %12.1f um2" $macro_area]
puts $channel [format "core                    %8.2f x %.2f um" $core_width $core_height]
puts $channel [format "core utilization        %12.4f" [expr {($cell_area + $macro_area) / $core_width / $core_height}]]
puts $channel [format "core aspect             %12.4f" [expr {$core_width / $core_height}]]
puts $channel "arrangement             $arrangement"
foreach inst $macros {
  set box [$inst getBBox]
  puts $channel [format "%-40s %s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $channel
puts [exec cat $report_dir/floorplan.txt]

write_db $build_dir/floorplan.odb
