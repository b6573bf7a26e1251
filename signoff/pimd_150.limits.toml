# Eberbach-PIMD limits, 150 MHz grade
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clock, 150 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.66
uncertainty_ns = [0.05, 0.2]

# scan shift, 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# channelizer streams, west
[[timing.port]]
name = ["s_smp_tvalid", "s_smp_tdata", "s_spec_tvalid", "s_spec_tdata", "s_spec_tlast"]
modes = ["func"]
input_ns = [0.0, 2.9]

# configuration packets from across the die, west
[[timing.port]]
name = ["s_cfg_tvalid", "s_cfg_tdata", "s_cfg_tlast"]
modes = ["func"]
input_ns = [0.0, 3.6]

# ready outputs, west
[[timing.port]]
name = ["s_smp_tready", "s_spec_tready", "s_cfg_tready"]
modes = ["func"]
output_ns = [0.0, 3.2]

# ready inputs, east
[[timing.port]]
name = ["m_rpt_tready", "m_res_tready"]
modes = ["func"]
input_ns = [0.0, 3.2]

# report stream, east
[[timing.port]]
name = ["m_rpt_tvalid", "m_rpt_tdata"]
modes = ["func"]
output_ns = [0.0, 2.9]

# residual stream to the distant spectrum store, east
[[timing.port]]
name = ["m_res_tvalid", "m_res_tdata", "m_res_tlast"]
modes = ["func"]
output_ns = [0.0, 3.6]

# scan ports, south, in both modes
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port while shifting
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# clock driver
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# drivers and loads at every port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# sweep of 128 candidates
[[goal]]
figure = "bench_sweep_cycles"
max = 32768

# residual latency without stalls
[[goal]]
figure = "bench_max_residual_latency"
max = 8

# outline fixed at RTL freeze: die 1,900.80 x 1,194.48 um, core at 53% and 1.6:1, long side west to east
[[goal]]
figure = "die_area_um2"
max = 2270468
