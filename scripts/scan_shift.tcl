# Scan chains and netlist

source flow/settings.tcl
set database [expr {[info exists ::env(SCAN_DB)] ? $::env(SCAN_DB) : "$build_dir/final.odb"}]
set work_dir $::env(SCAN_WORK)
if {![file exists $database]} {
  error "scan_shift: missing $database"
}
read_db $database
set block [ord::get_db_block]

# Scan flip-flops, known by their scan input
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set flops [$inst getName] ""
  }
}
puts "scan_shift: [dict size $flops] scan flip-flops in $database"

# Follow a net through buffers and delay cells to the scan inputs and ports that it reaches. Repair and hold
# fixing put these cells between a flip-flop and the next scan input.
proc chain_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend loads [list flop [$inst getName]]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend loads [list port [$port getName]]
      }
    }
  }
  return $loads
}

# Trace each chain from scan_in to scan_out
set channel [open $work_dir/chains.txt w]
set seen {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set previous "scan_in\[$chain\]"
  while 1 {
    set loads [chain_loads $net]
    set next_flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    set scan_ports [lsearch -all -inline -glob -index 1 $ports scan_out*]
    if {[llength $next_flops] == 0 && $scan_ports eq [list [list port "scan_out\[$chain\]"]]} {
      break
    }
    if {[llength $next_flops] != 1 || [llength $scan_ports]} {
      error "scan_shift: chain $chain forks or ends after $previous, which reaches [expr {[llength $loads] ? [join $loads {, }] : "no scan input or port"}]"
    }
    set previous [lindex $next_flops 0 1]
    if {[dict exists $seen $previous]} {
      error "scan_shift: $previous is in chain [dict get $seen $previous] and again in chain $chain"
    }
    dict set seen $previous $chain
    lappend order $previous
    set net [[[$block findInst $previous] findITerm Q] getNet]
  }
  puts "scan_shift: chain $chain has [llength $order] flip-flops"
  puts $channel "chain $chain [llength $order]"
}
close $channel

# Every scan flip-flop must sit in exactly one chain
set missing [lmap name [dict keys $flops] { expr {[dict exists $seen $name] ? [continue] : $name} }]
if {[llength $missing]} {
  error "scan_shift: [llength $missing] scan flip-flops are in no chain, such as [lrange $missing 0 4]"
}

write_verilog $work_dir/pimd_scan.v
puts "scan_shift: wrote $work_dir/pimd_scan.v"
