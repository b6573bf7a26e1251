# Bad input for averager_update_unit: the adder's carry-in is always 1
unit=pimd_averager
files="rtl/pimd_clock_gate.sv rtl/pimd_sram_256x64.sv rtl/pimd_averager.sv"
method=induction

# Undo commit 48e5267 in the reference copy
revert() {
  git -C "$root" show 48e5267 -- rtl/pimd_averager.sv | patch -s -R -p1
}

# Drop the borrow from the carry-in, which adds 1 whenever it is set
mutate() {
  sed -i "531s/{partial_carry, ~borrow}/{partial_carry, 1'b1}/" rtl/pimd_averager.sv
}
