# Mutant 28 at the ports of one lane: the high sum gate of slot 2 ignores the stall
unit=pimd_lane
files="rtl/pimd_clock_gate.sv rtl/pimd_sincos.sv rtl/pimd_lane.sv"

# Open the high sum gate of slot 2 during a stall
mutate() {
  sed -i '413s/(~stall & high_valid/((~stall | k == 2) \& high_valid/' rtl/pimd_lane.sv
}
