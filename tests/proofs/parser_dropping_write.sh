# Mutant 90: a carrier write's last word is decoded while the parser drops words
#
# Every error that starts dropping also sets the packet position to 0, and the
# position holds while words are dropped, so a word at position 2 or 3 is never
# dropped and the mutant's extra write can never fire.
unit=pimd_parser
files="rtl/pimd_clock_gate.sv rtl/pimd_sram_64x64.sv rtl/pimd_parser.sv"

# Let the dropping branch raise write_packet as the branch of positions 2 and 3 does
mutate() {
  sed -i "151s/^    if (dropping) begin$/    if (dropping) begin\n      write_packet = position[1] \&\& head_last;/" rtl/pimd_parser.sv
}
