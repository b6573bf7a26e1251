# Synthesis

yosys -import
package require json
source flow/settings.tcl
file mkdir $report_dir

# Take the sources from design.json once it exists
set top $design_name
set slang_args {}
if {[file exists design.json]} {
  set channel [open design.json]
  set design [json::json2dict [read $channel]]
  close $channel
  set top [dict get $design top]
  set rtl_files [dict get $design files]
  if {[dict exists $design inc] && [dict get $design inc] ne "null"} {
    foreach folder [dict get $design inc] { lappend slang_args -I $folder }
  }
  if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] { lappend slang_args -D $define }
  }
} else {
  set rtl_files [lsort [glob {*}$rtl_default]]
}
puts "synth: top $top, [llength $rtl_files] source files"

# Read the kit cells and SRAMs as black boxes
set cell_lib [lindex $slow_libs 0]
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_libs

# Elaborate with every unit kept as a module of its own
read_slang --keep-hierarchy --ignore-assertions --top $top {*}$slang_args {*}$rtl_files
setattr -unset init

# Keep the registers of wires that the RTL marks keep, such as copies of a select, which would otherwise be merged
setattr -set keep 1 w:* a:keep %i %ci1 t:*dff %i
hierarchy -check -top $top

# Run the generic steps on each unit, so that equal registers of different lanes stay apart
synth -top $top -booth -noabc -extra-map $adder_map

# Name each flip-flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map flip-flops to the one cell that has a scan twin
set dont_use_args {}
foreach pattern $synth_dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Map logic for delay at the slow corner
setundef -zero
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps
opt_clean -purge

# Flatten and finish the netlist
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $cell_lib
tee -q -o $report_dir/synth_stat.json stat -json -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Read the cell areas from the Liberty file
set channel [open $cell_lib]
set text [read $channel]
close $channel
foreach {match cell value} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} $text] {
  set cell_area($cell) $value
}

# Count each instance's own cells; a flattened cell's name starts with its instance path
set columns {cells buffers flops gates macros area}
set channel [open $report_dir/synth_stat.json]
set types [dict keys [dict get [json::json2dict [read $channel]] design num_cells_by_type]]
close $channel
foreach type $types {
  foreach name [split [string trim [tee -q -s result.string select -list $top/t:$type]] \n] {
    set name [string map {\\ {}} [regsub {^\$flatten\\} [string range $name [string length $top/] end] {}]]
    if {[string match {$*} $name] || [string first . $name] < 0} {
      set path (top)
    } elseif {[set cut [string first {.$} $name]] >= 0} {
      set path [string range $name 0 [expr {$cut - 1}]]
    } else {
      set path [join [lrange [split $name .] 0 end-1] .]
    }
    if {![info exists own($path,cells)]} {
      foreach column $columns { set own($path,$column) 0 }
    }
    switch -glob $type {
      RM_*            { incr own($path,macros) }
      sg13g2_buf_*    { incr own($path,buffers) }
      sg13g2_dfrbpq_* { incr own($path,flops) }
      sg13g2_slgcp_*  { incr own($path,gates) }
    }
    if {[string match sg13g2_* $type]} {
      incr own($path,cells)
      set own($path,area) [expr {$own($path,area) + $cell_area($type)}]
    }
  }
}

# Add the instances up by unit, the top's own instances
set paths [lsort [lmap key [array names own *,cells] { string range $key 0 end-6 }]]
foreach path [concat $paths total] {
  set unit [expr {$path eq "total" ? "total" : [lindex [split $path .] 0]}]
  if {![info exists unit_count($unit,cells)]} {
    foreach column $columns { set unit_count($unit,$column) 0 }
  }
}
foreach path $paths {
  foreach unit [list [lindex [split $path .] 0] total] {
    foreach column $columns { set unit_count($unit,$column) [expr {$unit_count($unit,$column) + $own($path,$column)}] }
  }
}

# Write the unit table and the instance table
proc write_table {file title width names figures} {
  upvar $figures count
  set format "%-${width}s %8s %8s %8s %8s %6s %6s %12s"
  set channel [open $file w]
  puts $channel [format $format $title cells buffers logic flops gates macros "area um2"]
  foreach name $names {
    puts $channel [format $format $name $count($name,cells) $count($name,buffers) \
      [expr {$count($name,cells) - $count($name,buffers)}] $count($name,flops) $count($name,gates) \
      $count($name,macros) [format %.1f $count($name,area)]]
  }
  close $channel
}
set units [lsort [lmap key [array names unit_count *,cells] { string range $key 0 end-6 }]]
write_table $report_dir/synth_units.txt unit 14 [concat [lsearch -all -inline -not $units total] total] unit_count
write_table $report_dir/synth_instances.txt instance 44 $paths own
puts [exec cat $report_dir/synth_units.txt]
