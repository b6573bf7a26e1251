# Flow settings

# Design and speed grade. make builds at the 150 MHz grade. A script run by hand with PIMD_GRADE=140 times
# the same layout with the 140 MHz constraints.
set design_name pimd
set grade [expr {[info exists ::env(PIMD_GRADE)] ? $::env(PIMD_GRADE) : 150}]
set build_dir [expr {[info exists ::env(PIMD_BUILD)] ? $::env(PIMD_BUILD) : "build/$design_name"}]
set report_dir $build_dir/reports
set thread_count 8

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# The SRAM views come from the PDK, whose Liberty gives A_DOUT its 64 fF limit in pF as the file's unit says
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_lefs [lmap master $macro_masters { string cat $sram_dir/lef/$master.lef }]
set slow_libs [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $macro_masters { string cat $sram_dir/lib/${master}_slow_1p08V_125C.lib }]]
set fast_libs [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $macro_masters { string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib }]]
set rc_script $platform_dir/setRC.tcl
set site_name CoreSite

# Constraints
set func_sdc [dict get {140 flow/constraints/func.sdc 150 flow/constraints/func_150.sdc} $grade]
set shift_sdc flow/constraints/shift.sdc

# Synthesis
set rtl_default {rtl/*.sv}
set clock_period_ps [dict get {140 7140 150 6660} $grade]
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set flop_cell sg13g2_dfrbpq_1
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Keep every other flip-flop out of mapping so that each one has exactly one scan twin
set synth_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
  sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# Floorplan
set core_utilization 0.53
set core_aspect 1.6

# Core outline in um, fixed at RTL freeze (run r06). The core is no longer sized from the synthesized area.
set core_size {1880.64 1171.80}
set core_margin {10.08 11.34}
set row_height 3.78
set site_width 0.48

# Macro rows: instance, row, end of the row
set macro_places {
  u_parser.u_table         north west
  u_generator.u_list       north east
  u_averager.u_averages    south west
  u_dwell.u_integrators    south east
}
set arrangement_a_width 1610.0
set arrangement_b_channel 60.0
set macro_halo {10.0 20.0}

# Tracks on Metal1 to Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch {0.48 0.42}

# Pins, west and east from north to south, south from west to east
set west_pins {s_cfg_* s_smp_* s_spec_*}
set east_pins {m_rpt_* m_res_*}
set south_pins {scan_in* scan_en clk rst_n scan_out*}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set south_channel 40.0

# Routing layers for signals; Metal1 carries the rails and the cells' own pins
set signal_layers {Metal2 Metal5}
set supply_top_layer TopMetal1
set chip_layer TopMetal2

# Power grid
set rail_width 0.44
set metal5_stripe {2.2 37.8 9.45}
set macro_metal5_stripe {2.2 10.0 7.0}
set topmetal1_stripe {4.0 75.6 13.6}

# Scan
set scan_chain_count 8
set scan_cell sg13g2_sdfrbpq_1
set scan_excluded {u_reset_sync.*}
set scan_band 15.12

# Placement
set place_density 0.62
set timing_driven_place 1
set setup_margin 0.0

# The longest clock wire between repeaters, and the farthest that a clock sink may lie from its driver, in um
set clock_sink_reach 300.0

set place_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_*}
