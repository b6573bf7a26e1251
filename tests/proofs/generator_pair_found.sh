# Mutant 93: the pair step loads a visit even when a b index was not found
unit=pimd_generator
files="rtl/pimd_clock_gate.sv rtl/pimd_sram_256x64.sv rtl/pimd_generator.sv"

# Move to VISIT_LOAD at step 5 whatever the found flags say
mutate() {
  sed -i "211s/^          3'd5: begin$/          3'd5: begin\n            visit_next = VISIT_LOAD;/" rtl/pimd_generator.sv
}
