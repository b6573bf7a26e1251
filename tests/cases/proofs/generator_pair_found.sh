# Bad input for generator_pair_found: the pair step never loads a visit
unit=pimd_generator
files="rtl/pimd_clock_gate.sv rtl/pimd_sram_256x64.sv rtl/pimd_generator.sv"

# Take step 5's condition as false, so that no walk lists a candidate
mutate() {
  sed -i '212s/^            if (first_b_found \&\& second_b_found) begin$/            if (1'"'"'b0) begin/' rtl/pimd_generator.sv
}
