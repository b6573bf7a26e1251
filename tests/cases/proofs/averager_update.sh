# Bad input for averager_update: the adder's carry-in is always 1
unit=pimd_averager
files="rtl/pimd_clock_gate.sv rtl/pimd_sram_256x64.sv rtl/pimd_averager.sv tests/proofs/averager_update_reference.sv"
method=combinational
reference=averager_update_reference
cut="operand stage3_data stage3_shift stage3_bin"
observe=new_word

# Drop the borrow from the carry-in, which adds 1 whenever it is set
mutate() {
  sed -i "531s/{partial_carry, ~borrow}/{partial_carry, 1'b1}/" rtl/pimd_averager.sv
}
