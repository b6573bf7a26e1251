# Mutant 96: the older write-back entry is written even in a cycle with a read
#
# The older entry never waits (proof averager_older_wait), so it is never
# pending in a cycle with a read, and the mutant's write never fires there.
unit=averager_environment
files="rtl/pimd_clock_gate.sv rtl/pimd_reset_sync.sv rtl/pimd_stall.sv rtl/pimd_sram_256x64.sv rtl/pimd_averager.sv tests/proofs/averager_environment.sv"

# Drop the read from the older entry's write condition
mutate() {
  sed -i '196s/^  assign write_older = older_pending & ~memory_read;$/  assign write_older = older_pending;/' rtl/pimd_averager.sv
}
