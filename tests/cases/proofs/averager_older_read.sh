# Bad input for averager_older_read: the older entry is written at every read
unit=averager_environment
files="rtl/pimd_clock_gate.sv rtl/pimd_reset_sync.sv rtl/pimd_stall.sv rtl/pimd_sram_256x64.sv rtl/pimd_averager.sv tests/proofs/averager_environment.sv"

# Write the older entry in every cycle with a read, which turns the first read into a write
mutate() {
  sed -i '196s/^  assign write_older = older_pending & ~memory_read;$/  assign write_older = older_pending | memory_read;/' rtl/pimd_averager.sv
}
