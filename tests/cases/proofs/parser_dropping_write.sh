# Bad input for parser_dropping_write: the last dropped word writes the table
unit=pimd_parser
files="rtl/pimd_clock_gate.sv rtl/pimd_sram_64x64.sv rtl/pimd_parser.sv"

# Raise write_packet on every dropped word with tlast, which writes the carrier table
mutate() {
  sed -i "151s/^    if (dropping) begin$/    if (dropping) begin\n      write_packet = head_last;/" rtl/pimd_parser.sv
}
