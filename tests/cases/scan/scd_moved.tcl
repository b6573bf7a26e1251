# Scan flip-flop with its scan input moved

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Pick the first scan flip-flop, by name, that follows another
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
  error "scd_moved: no scan flip-flop follows another"
}

# Move its SCD onto its own data net, a deliberate fault that scan-sim-test must catch
set data_net [[$victim findITerm D] getNet]
[$victim findITerm SCD] disconnect
[$victim findITerm SCD] connect $data_net
puts "scd_moved: SCD of [$victim getName] moved to [$data_net getName]"
write_db $::env(SCAN_BAD_DB)
