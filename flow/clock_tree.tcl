# Clock tree, built level by level from the sinks up
#
# Every register and SRAM clock pin hangs on a leaf buffer that drives at most eight sinks within a cluster
# diameter. The leaf buffers of a gated clock hang on a driver beside its clock gate, and a gate whose leaf
# buffers lie in groups far apart is copied, one copy with its driver at each group, so that each gate sits
# at its own sinks. The leaf buffers of the free registers and the SRAMs hang the same way on a driver, fed
# by a buffer in the gate's place. Above
# them, buffers that each drive at most eight nodes join the tree to a root, and a trunk of repeaters runs
# from the clock pin on the south edge to the root. Every sink thus sees the same number of stages, and no
# buffer is added to a branch only to match another branch's latency.
#
# Sourced by flow/cts.tcl, which has opened the placed database and defined split_groups.

# Sinks per leaf buffer, the kit's fanout limit, and the largest side of a leaf cluster's box, in um
set leaf_size 8
set leaf_diameter 60.0
# Leaf buffers per clock gate (through the gate's driver), and the largest side of a gate's group, in um
set gate_size 8
set gate_diameter 250.0
# Nodes per buffer above the gates
set node_size 8
# Repeater spacing of the trunk from the clock pin to the root, in um
set trunk_step 250.0
# Cells: the leaf buffer by the load it drives, the node buffers by level, the trunk's repeaters
set leaf_cells {sg13g2_buf_2 sg13g2_buf_4}
set leaf_strong_load 8
set gate_driver_cell sg13g2_buf_8
set free_cell sg13g2_buf_2
set node_cells {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
set trunk_cell sg13g2_buf_16

set tree_cells 0
set clock_nets_made 0
set leaf_buffers {}
set free_groups {}
set node_buffers [dict create]

# Centre of an instance pin, in DBU
proc pin_point {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads of a net as {x y pin}
proc clock_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads [list {*}[pin_point $pin] $pin]
    }
  }
  return $loads
}

# Split points {x y item} into groups of at most size whose box has no side longer than diameter (DBU),
# cutting the longer side at the median each time
proc split_clusters {points size diameter} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && max($width, $height) <= $diameter} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [split_clusters [lrange $sorted $half end] $size $diameter]]
}

proc centroid {group} {
  set n [llength $group]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / $n}] \
    [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / $n}]]
}

# Put an instance's centre at x y, inside the core
proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set left [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# A clock buffer named name at x y, fed from input, that drives pins
proc clock_buffer {master_name name x y input pins} {
  global block tree_cells clock_nets_made
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  place_at $buffer $x $y
  incr tree_cells
  incr clock_nets_made
  return $buffer
}

# A copy of clock gate at x y, fed from the gate's own inputs, that drives pins
proc clock_gate_copy {gate name x y pins} {
  global block tree_cells clock_nets_made
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin [$gate getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$pin isOutputSignal]} {
      [$copy findITerm [$mterm getName]] connect $output
    } elseif {[$pin getNet] ne "NULL"} {
      [$copy findITerm [$mterm getName]] connect [$pin getNet]
    }
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  place_at $copy $x $y
  incr tree_cells
  incr clock_nets_made
  return $copy
}

# Hang the sinks of net on leaf buffers, each at the centre of its cluster, and return the leaf buffers' inputs
# as {x y pin}
proc hang_leaves {net sinks prefix} {
  global leaf_size leaf_diameter leaf_cells leaf_strong_load
  set leaves {}
  set index 0
  foreach cluster [split_clusters $sinks $leaf_size [ord::microns_to_dbu $leaf_diameter]] {
    lassign [centroid $cluster] x y
    set master [lindex $leaf_cells [expr {[llength $cluster] >= $leaf_strong_load}]]
    set buffer [clock_buffer $master ${prefix}_leaf_$index $x $y $net [lmap sink $cluster { lindex $sink 2 }]]
    lappend leaves [list $x $y [$buffer findITerm A]]
    lappend ::leaf_buffers $buffer
    incr index
  }
  return $leaves
}

set clock_port_net [[$block findBTerm clk] getNet]
set gates {}
set free_sinks {}
set sram_sinks {}
foreach load [clock_loads $clock_port_net] {
  set inst [[lindex $load 2] getInst]
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend sram_sinks $load
  } else {
    lappend free_sinks $load
  }
}
puts "clock_tree: [llength $gates] clock gates, [llength $free_sinks] free registers, [llength $sram_sinks] SRAM clock pins"

# Gated clocks: leaves under each gate, then one gate, or a copy of it, at each group of leaves
set copies 0
set gate_nodes {}
set gate_drivers {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set prefix clock_[regsub -all {\W} [$gate getName] _]
  set sinks [clock_loads $gated]
  foreach sink $sinks {
    set master [[[lindex $sink 2] getInst] getMaster]
    if {[string match sg13g2_*lgcp_* [$master getName]] || [$master isBlock]} {
      error "clock_tree: gated clock [$gated getName] drives [[[lindex $sink 2] getInst] getName], not a register"
    }
  }
  set leaves [hang_leaves $gated $sinks $prefix]
  set groups [split_clusters $leaves $gate_size [ord::microns_to_dbu $gate_diameter]]
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    if {$index == 0} {
      set copy $gate
      place_at $gate $x $y
    } else {
      set copy [clock_gate_copy $gate ${prefix}_copy_[expr {$index - 1}] $x $y [lmap leaf $group { lindex $leaf 2 }]]
      incr copies
    }
    # The gate drives one buffer beside it, which drives the group's leaves, so that every gate sees the same
    # small load: the kit's only clock gate is a weak cell
    set output [[$copy findITerm GCLK] getNet]
    set driver [clock_buffer $gate_driver_cell ${prefix}_driver_$index $x [expr {$y + [[$copy getMaster] getHeight]}] \
      $output [lmap leaf $group { lindex $leaf 2 }]]
    lappend gate_drivers $driver
    lappend gate_nodes [list $x $y [$copy findITerm CLK]]
    incr index
  }
}
puts "clock_tree: [llength $gates] clock gates copied $copies times, [llength $gate_nodes] gates in all"

# Free registers and SRAMs: leaves, then a buffer at each group of leaves, at the gates' level. Each SRAM's
# clock pin has a leaf of its own.
set free_leaves [hang_leaves $clock_port_net $free_sinks clock_free]
foreach sink $sram_sinks {
  set inst [[lindex $sink 2] getInst]
  lappend free_leaves {*}[hang_leaves $clock_port_net [list $sink] clock_[regsub -all {\W} [$inst getName] _]]
}
set index 0
foreach group [split_clusters $free_leaves $gate_size [ord::microns_to_dbu $gate_diameter]] {
  lassign [centroid $group] x y
  set driver [clock_buffer $gate_driver_cell clock_free_driver_$index $x [expr {$y + [[[ord::get_db] findMaster $free_cell] getHeight]}] \
    $clock_port_net [lmap leaf $group { lindex $leaf 2 }]]
  set buffer [clock_buffer $free_cell clock_free_group_$index $x $y $clock_port_net [list [$driver findITerm A]]]
  lappend free_groups $buffer
  lappend gate_nodes [list $x $y [$buffer findITerm A]]
  incr index
}
puts "clock_tree: $index groups of the free registers' and SRAMs' leaves, each on a driver and a buffer in a gate's place"

# Levels above the gates, up to one root
set nodes $gate_nodes
set level 0
while {[llength $nodes] > 1} {
  set master [lindex $node_cells [expr {min($level, [llength $node_cells] - 1)}]]
  incr level
  set next {}
  set index 0
  foreach group [split_groups $nodes $node_size] {
    lassign [centroid $group] x y
    set buffer [clock_buffer $master clock_node_${level}_$index $x $y $clock_port_net [lmap node $group { lindex $node 2 }]]
    dict lappend node_buffers $level $buffer
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "clock_tree: level $level has $index $master buffers"
  set nodes $next
}

# Trunk from the clock pin to the root: repeaters along the straight lines, first up from the pin, then across
lassign [lindex $nodes 0] root_x root_y root_pin
set port_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set pin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set step [ord::microns_to_dbu $trunk_step]
set repeaters [expr {max(1, int(ceil(double($length) / $step)))}]
set load $root_pin
for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
  # Distance from the pin along the path to this repeater: the first one sits at the pin
  set along [expr {double($length) * $index / $repeaters}]
  set rise [expr {abs($root_y - $pin_y)}]
  if {$along <= $rise} {
    set x $pin_x
    set y [expr {$pin_y + ($root_y >= $pin_y ? 1 : -1) * $along}]
  } else {
    set x [expr {$pin_x + ($root_x >= $pin_x ? 1 : -1) * ($along - $rise)}]
    set y $root_y
  }
  set buffer [clock_buffer $trunk_cell clock_trunk_$index [expr {int($x)}] [expr {int($y)}] $clock_port_net [list $load]]
  set load [$buffer findITerm A]
}
puts [format "clock_tree: trunk of %d %s repeaters over %.0f um from the clock pin to the root" $repeaters \
  $trunk_cell [ord::dbu_to_microns $length]]
puts "clock_tree: $tree_cells clock cells added"
