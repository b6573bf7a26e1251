# Functional mode, 150 MHz grade (written by scripts/grade_files.py from func.sdc)

# Clock
set period 6.66
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Scan shift is off in functional mode, so the scan data inputs of the flip-flops and the test enables of
# the clock gates are not timed here; the shift mode times them.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Channelizer streams, west
set inputs [get_ports {s_smp_tvalid s_smp_tdata[*] s_spec_tvalid s_spec_tdata[*] s_spec_tlast}]
set_input_delay {*}$outside -max 2.9 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Configuration packets, west
set inputs [get_ports {s_cfg_tvalid s_cfg_tdata[*] s_cfg_tlast}]
set_input_delay {*}$outside -max 3.6 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Ready outputs, west
set outputs [get_ports {s_smp_tready s_spec_tready s_cfg_tready}]
set_output_delay {*}$outside -max 3.2 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Ready inputs, east
set inputs [get_ports {m_rpt_tready m_res_tready}]
set_input_delay {*}$outside -max 3.2 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# Report stream, east
set outputs [get_ports {m_rpt_tvalid m_rpt_tdata[*]}]
set_output_delay {*}$outside -max 2.9 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Residual stream, east
set outputs [get_ports {m_res_tvalid m_res_tdata[*] m_res_tlast}]
set_output_delay {*}$outside -max 3.6 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Scan ports, south
set budget [expr {0.4 * $period}]
set inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Reset, south
# rst_n is asynchronous and reaches only the two flip-flops of the reset synchronizer. Its path is bounded to
# about half the functional period without clock latency, and its hold check is dropped because the
# synchronizer releases the reset two edges later whatever the outcome of that edge.
set_max_delay 3.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
