# Cells by origin

source flow/settings.tcl
set database [expr {[info exists ::env(CLASSES_DB)] ? $::env(CLASSES_DB) : "$build_dir/final.odb"}]
puts "cell_classes: $database"
if {![file exists $database]} {
  puts "cell_classes: FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Name each class by the rule that made its cells, first match wins
set rules {
  filler       master {sg13g2_fill_* sg13g2_decap_*}
  tap          master {sg13g2_tap*}
  antenna      master {sg13g2_antennanp}
  tie          master {sg13g2_tiehi sg13g2_tielo}
  sram         block  {}
  clock_tree   name   {clock_* clkbuf_* delaybuf_* clkload* *_copy_* *_clock_*}
  reset_tree   name   {reset_tree_*}
  sram_output  name   {*_A_DOUT_*_buffer*}
  sram_input   name   {*_A_DIN_*_delay* *_A_ADDR_*_delay* *_delay*}
  port_buffer  name   {input* output* *_buffer}
  hold         name   {hold*}
  setup        name   {rebuffer* split* gate_clone*}
  repair       name   {place* fanout* wire* load_slew* max_cap* max_length*}
}
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set class synthesis
  foreach {rule kind patterns} $rules {
    if {$kind eq "block"} {
      set match [$master isBlock]
    } else {
      set subject [expr {$kind eq "master" ? [$master getName] : $name}]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $subject]} {
          set match 1
          break
        }
      }
    }
    if {$match} {
      set class $rule
      break
    }
  }
  dict incr counts $class
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
}

# Print one line a class and the totals without fill and macros
set total 0
set total_area 0.0
foreach class [lsort [dict keys $counts]] {
  set count [dict get $counts $class]
  set area [dict get $areas $class]
  puts [format "cell_classes: %-12s %7d cells %12.1f um2" $class $count $area]
  if {$class ni {filler sram}} {
    incr total $count
    set total_area [expr {$total_area + $area}]
  }
}
puts [format "cell_classes: %-12s %7d cells %12.1f um2 (without fill and SRAMs)" total $total $total_area]
