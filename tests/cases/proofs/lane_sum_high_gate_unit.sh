# Bad input for lane_sum_high_gate_unit: slot 2's held word has its lowest bit inverted
unit=pimd_lane
files="rtl/pimd_clock_gate.sv rtl/pimd_sincos.sv rtl/pimd_lane.sv"

# Invert bit 0 of the word that slot 2 holds for the dwell unit, which reaches hold_i
mutate() {
  sed -i '441s/slot_hold_i <= sum_i_high_next;/slot_hold_i <= sum_i_high_next ^ 16'"'"'(k == 2);/' rtl/pimd_lane.sv
}
