# Clock tree sizing and the repairs after the tree

source flow/open.tcl
read_db $build_dir/tree.odb
source $rc_script
set_routing_layers -signal [join $signal_layers -]
set_dont_use $place_dont_use
set block [ord::get_db_block]

# Time the tree with propagated clocks, and let the port delays follow the mean register arrival. The arrival
# helper refuses a port that the other mode has already tied to a reference pin, so its record is cleared
# before each mode is read.
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  namespace eval ::clock_arrival { set referenced {} }
  read_mode_sdc $mode $sdc
}
estimate_parasitics -placement

# Size the tree's buffers to even out the arrivals (flow/clock_balance.tcl), then legalize again
source flow/clock_balance.tcl
balance_tree
detailed_placement
estimate_parasitics -placement
source flow/checks.tcl
report_slack cts_tree

# Repair slew and capacitance on the new nets, then setup in both modes
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05

# Remove the chains of rebuffer cells that setup repair strings on side paths, which then fail themselves,
# and repair again by sizing only
set chains {}
foreach inst [$block getInsts] {
  if {[string match rebuffer* [$inst getName]]} {
    set output [[$inst findITerm X] getNet]
    set input [[$inst findITerm A] getNet]
    set loads [lsearch -all -inline -not [lmap pin [$output getITerms] { [$pin getInst] getName }] [$inst getName]]
    set source [$input getFirstOutput]
    if {[llength $loads] == 1 && ([string match rebuffer* [lindex $loads 0]] ||
        ($source ne "NULL" && [string match rebuffer* [[$source getInst] getName]]))} {
      lappend chains [$inst getName]
    }
  }
}
puts "cts: [llength $chains] rebuffer cells in chains removed"
if {[llength $chains]} {
  remove_buffers {*}$chains
  repair_timing -setup -setup_margin 0.05 -skip_buffering
}
detailed_placement
estimate_parasitics -placement

# Give every SRAM input that logic drives its budgeted delay cell, because the macros need up to 1.05 ns of hold
set delay_cell sg13g2_dlygate4sd3_1
set delayed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin isOutputSignal] || [$net getSigType] in {POWER GROUND} ||
        [[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[[$other getInst] getMaster] getName]
      }
    }
    if {$driver eq "" || [string match sg13g2_tie* $driver] || $driver eq $delay_cell} {
      continue
    }
    set name [regsub -all {\W} [$inst getName]_[[$pin getMTerm] getName] _]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$inst getName]/[[$pin getMTerm] getName]] \
      -buffer_name ${name}_delay -net_name ${name}_delayed
    incr delayed
  }
}
puts "cts: $delayed delay cells on SRAM inputs"
detailed_placement
estimate_parasitics -placement

# Repair hold at both corners with room to spare, since global route and extraction move it again
repair_timing -hold -hold_margin 0.1
detailed_placement
optimize_mirroring
global_connect

# Report the tree and the repaired design
estimate_parasitics -placement
report_slack cts
tee -file $report_dir/cts_area.txt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
report_clock_properties
set failures [concat [check_constraints cts] [check_supplies]]
if {[catch {check_placement -verbose -report_file_name $report_dir/cts_legality.txt} message]} {
  lappend failures "placement: $message"
}
if {[llength $failures]} {
  write_db $build_dir/cts-failed.odb
  error "cts: [llength $failures] failures\n[join $failures \n]"
}
write_db $build_dir/cts.odb
