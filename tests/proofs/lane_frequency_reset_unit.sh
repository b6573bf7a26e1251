# Mutant 18 at the ports of one lane: the frequency word of slot 3 is never reset
#
# The lane sits behind the reset synchronizer, which holds the reset for at
# least two clock edges, and its load word is zero in reset, as the dwell
# unit's register is. The slot's clock gate is open in reset, so the mutant's
# register takes the zero at the second edge.
unit=lane_environment
files="rtl/pimd_clock_gate.sv rtl/pimd_reset_sync.sv rtl/pimd_sincos.sv rtl/pimd_lane.sv tests/proofs/lane_environment.sv"

# Give slot 3's frequency register no reset
mutate() {
  sed -i -e '369s/^.*$/    if (k == 3) begin : g_mutant\n      always_ff @(posedge frequency_gclk) begin\n        slot_frequency <= slot_next_frequency;\n      end\n    end else begin : g_original\n    always_ff @(posedge frequency_gclk or negedge rst_n) begin/' \
         -e '375s/^    end$/    end\n    end/' rtl/pimd_lane.sv
}
