# The averager's update equals its form before commit 48e5267 for every input
unit=pimd_averager
files="rtl/pimd_clock_gate.sv rtl/pimd_sram_256x64.sv rtl/pimd_averager.sv tests/proofs/averager_update_reference.sv"
method=combinational
reference=averager_update_reference
cut="operand stage3_data stage3_shift stage3_bin"
observe=new_word
