# Flat timing at the ports

source flow/settings.tcl
set database [expr {[info exists ::env(PORT_DB)] ? $::env(PORT_DB) : "$build_dir/final.odb"}]
set spef_dir [expr {[info exists ::env(PORT_SPEF_DIR)] ? $::env(PORT_SPEF_DIR) : "$build_dir/views"}]
set table [expr {[info exists ::env(PORT_TIMING)] ? $::env(PORT_TIMING) : "$report_dir/port_timing.tsv"}]
puts "port_timing: $database with the parasitics in $spef_dir"
foreach file [list $database $spef_dir/pimd_slow.spef $spef_dir/pimd_fast.spef] {
  if {![file exists $file]} {
    puts "port_timing: FAIL $file is missing"
    exit 1
  }
}

# Open the block at both corners with its extracted parasitics
set ::clock_tree_built 1
source flow/open.tcl
read_db $database
read_spef -corner func_slow $spef_dir/pimd_slow.spef
read_spef -corner func_fast $spef_dir/pimd_fast.spef

# Constrain the ports as write_timing_model does: delays of 0 against the clock, no drivers and no uncertainty,
# so that a setup figure is the period less the slack. The functional loads and case stay.
sta::set_cmd_scene [sta::find_scene func_slow]
set period [expr {$clock_period_ps / 1000.0}]
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_load 0.020 [all_outputs]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend inputs $port
  }
}
set_input_delay 0.0 -clock clk $inputs
set_output_delay 0.0 -clock clk [all_outputs]
set_false_path -hold -from [get_ports rst_n]

# Take the worst path through a port for each corner, transition and side
proc worst_slack {scene side direction port} {
  set paths [find_timing_paths {*}$direction $port -path_delay $side -scenes [sta::find_scene $scene] \
    -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Write setup, hold and clock-to-output figures in ns, first as the model sees the block and then with the
# functional mode's on-chip variation. write_timing_model sets the derates aside while it works.
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel "corner\tderate\tport\tfigure\tedge\tns"
set count 0
foreach {derate early late} {none 1.0 1.0 ocv 0.95 1.05} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -early $early -$kind
    set_timing_derate -late $late -$kind
  }
  foreach scene {func_slow func_fast} {
    set corner [lindex [split $scene _] 1]
    foreach port [concat $inputs [all_outputs]] {
      set name [get_full_name $port]
      set input [expr {[get_property $port direction] eq "input"}]
      foreach edge {rise fall} {
        foreach side {max min} {
          set slack [worst_slack $scene $side [list -${edge}_[expr {$input ? "from" : "to"}]] $port]
          if {$slack eq ""} {
            continue
          }
          if {$input} {
            set figure [expr {$side eq "max" ? "setup" : "hold"}]
            set value [expr {$side eq "max" ? $period - $slack : -$slack}]
          } else {
            set figure [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
            set value [expr {$side eq "max" ? $period - $slack : $slack}]
          }
          puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.5f" $corner $derate $name $figure $edge $value]
          incr count
        }
      }
    }
    puts "port_timing: $scene with derate $derate done"
  }
}
close $channel
puts "port_timing: $count figures written to $table"
