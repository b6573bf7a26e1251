# The averager equals its own copy with commit 48e5267 undone
unit=pimd_averager
files="rtl/pimd_clock_gate.sv rtl/pimd_sram_256x64.sv rtl/pimd_averager.sv"
method=induction

# Undo the commit's change to the averager in the reference copy. The patch
# stops applying once the lines around it change, and the proof then fails.
revert() {
  git -C "$root" show 48e5267 -- rtl/pimd_averager.sv | patch -s -R -p1
}
