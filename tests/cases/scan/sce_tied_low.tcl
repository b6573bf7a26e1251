# Scan flip-flop with its scan enable tied low

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Pick the first scan flip-flop, by name, that follows another and whose data input differs from its scan input
set victim ""
foreach name [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  set inst [$block findInst $name]
  set scan_pin [$inst findITerm SCD]
  if {$scan_pin eq "NULL" || [$scan_pin getNet] eq "NULL" || [[$inst findITerm D] getNet] eq [$scan_pin getNet]} {
    continue
  }
  set drivers [lmap pin [[$scan_pin getNet] getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }]
  if {[llength $drivers] == 1 && [[[lindex $drivers 0] getInst] findITerm SCD] ne "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "sce_tied_low: no scan flip-flop follows another"
}

# Tie its SCE low, a deliberate fault that scan-sim-test must catch in simulation
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L_LO] connect $low
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $low
puts "sce_tied_low: SCE of [$victim getName] tied low"
write_db $::env(SCAN_BAD_DB)
