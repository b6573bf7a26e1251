# Clock and reset trees, built on the placed design. The next stage (flow/cts.tcl) times and sizes them in a
# session of its own, since the timer does not follow every edit made here through the database.

source flow/open.tcl
read_db $build_dir/place.odb
read_mode_sdc func $func_sdc
read_mode_sdc shift $shift_sdc
source $rc_script
set_routing_layers -signal [join $signal_layers -]
set_dont_use $place_dont_use
set block [ord::get_db_block]

# Split a list of {x y item} into groups of at most size, cutting the longer side at the median each time
proc split_groups {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_groups [lrange $sorted $half end] $size]]
}

# Take the reset net's buffer chains out. The synchronizer's output then drives every reset pin directly.
set reset_net [[[$block findInst u_reset_sync.rst_n_sync_reg] findITerm Q] getNet]
set chain_buffers {}
set nets [list $reset_net]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend chain_buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "cts: [llength $chain_buffers] buffers on the reset net removed"
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}
set reset_net [[[$block findInst u_reset_sync.rst_n_sync_reg] findITerm Q] getNet]

# Build the reset tree bottom up, a buffer at the middle of every group of eight loads, so that every
# reset pin sits at the same depth and no buffer exceeds the fanout limit of the kit's Liberty
set reset_fanout 8
set reset_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set level 0
set loads {}
foreach pin [$reset_net getITerms] {
  if {![$pin isOutputSignal]} {
    set box [[$pin getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  }
}
while {[llength $loads] > $reset_fanout} {
  incr level
  set master [[ord::get_db] findMaster [lindex $reset_cells [expr {min($level, [llength $reset_cells]) - 1}]]]
  set next {}
  set index 0
  foreach group [split_groups $loads $reset_fanout] {
    set x [expr {([tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]]) / [llength $group]}]
    set y [expr {([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]) / [llength $group]}]
    set name reset_tree_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach load $group {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $net
    }
    [$buffer findITerm A] connect $reset_net
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "cts: reset tree level $level has $index [$master getName] buffers"
  set loads $next
}
global_connect
detailed_placement

# Build the clock tree (flow/clock_tree.tcl)
source flow/clock_tree.tcl

# Share tie cells. Floorplanning gave every tied pin a tie cell of its own; most hold the reset pins of scan
# flip-flops whose register has no reset, and the SRAMs' test and mask pins. One tie cell now drives up to
# eight tied pins within a small box, from the box's centre. A tie net that reaches a port keeps its cell.
set tie_fanout 8
set tie_diameter 40.0
foreach tie_master [list [lindex $tie_high 0] [lindex $tie_low 0]] {
  set ties {}
  set loads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
      continue
    }
    set net [[lindex [lsearch -all -inline -not [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : ""} }] {}] 0] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    lappend ties $inst
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} {
        lappend loads [list {*}[pin_point $pin] $pin]
      }
    }
  }
  set kept 0
  foreach cluster [split_clusters $loads $tie_fanout [ord::microns_to_dbu $tie_diameter]] {
    set net [[lindex $cluster 0 2] getNet]
    foreach load [lrange $cluster 1 end] {
      set pin [lindex $load 2]
      if {[$pin getNet] ne $net} {
        $pin disconnect
        $pin connect $net
      }
    }
    place_at [[$net getFirstOutput] getInst] {*}[centroid $cluster]
    incr kept
  }
  set removed 0
  foreach inst $ties {
    set output [lsearch -all -inline -not [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : ""} }] {}]
    set net [[lindex $output 0] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "cts: [llength $loads] pins tied by $tie_master, now from $kept cells, $removed cells removed"
}
global_connect
detailed_placement

write_db $build_dir/tree.odb
