# Bad input for lane_frequency_reset_unit: slot 3's held word has its lowest bit inverted
unit=lane_environment
files="rtl/pimd_clock_gate.sv rtl/pimd_reset_sync.sv rtl/pimd_sincos.sv rtl/pimd_lane.sv tests/proofs/lane_environment.sv"

# Invert bit 0 of the word that slot 3 holds for the dwell unit, which reaches hold_i
mutate() {
  sed -i '441s/slot_hold_i <= sum_i_high_next;/slot_hold_i <= sum_i_high_next ^ 16'"'"'(k == 3);/' rtl/pimd_lane.sv
}
