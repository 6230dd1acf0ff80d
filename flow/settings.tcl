# design and inputs
set design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "fdpch"}]
set flow_dir [file dirname [file normalize [info script]]]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/$design/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/func.sdc"}]
set dont_use_file [expr {[info exists ::env(DONT_USE_FILE)] ? $::env(DONT_USE_FILE) : "build/$design/synth/cells/dont_use.txt"}]
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/$design/pnr"}]

# kit
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The sign-off reads the layout against the technology LEF of the flow
# platform, whose generated via rules are named apart from the kit's copy.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set corner_libs [dict create \
  slow [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib _slow_1p08V_125C.lib] \
  fast [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib _fast_1p32V_m55C.lib]]
set rc_script $platform_dir/setRC.tcl

# floorplan
set site CoreSite
set target_utilization 0.515
set growth_after_scan 1.09
set aspect_ratio 1.5
set notch_width_share 0.40
set notch_height_share 0.45
set min_height 1345.0
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 20.0
set read_channel 90.0
set table_channel 170.0
set psum_orientation R0
set bank_setback 120.0
set mouth_depth 30.0
set track_pitch_x 0.48
set track_pitch_y 0.42

# pins
set pin_pitch 4.2
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_length 0.72
set pin_width 0.2
set signal_layers Metal1-Metal5

# power grid
set rail_width 0.44
set core_strap_width 2.0
set core_strap_pitch 60.48
set top_strap_width 4.0
set top_strap_pitch 100.8
set top_strap_offset 25.2
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
set place_density 0.60
set scan_chains 8
set scan_out_gate_cell sg13g2_and2_2
set scan_strip_height 40.0
set tie_fanout 8
set bist_fence_utilization 0.5
set synchronizer_patterns {*_sync *sync_2ff* *reset_sync*}

# spare cells
# Groups of spare_cells.csv, one at the centre of each unit named in the
# level's settings and the rest on a diamond lattice, so that every row lies
# within the reach of a group's centre.
set spare_prefix spare_
set spare_cells_file spare_cells.csv
set spare_group_rows 3
set spare_reach 400.0
set spare_lattice 370.0
set spare_sample_pitch 20.0
set spare_search 150.0
set spare_gap 20.0
set spare_min_groups 16
set spare_clock_port clk_core
set spare_clock_pin CLK
set spare_reset_pin RESET_B
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4}
set clock_cluster_size 8
set clock_max_skew 0.15
# A_BIST_CLK shares the A_CLK net from release 1.8 and is timed as its own
# clock pin, so both ride the advanced macro tree.
set macro_clock_pins {A_CLK A_BIST_CLK}
set clock_delay_buffer sg13g2_buf_4
# The advance settles between 1.0 and 1.16 ns at slow. Below 1.0 ns the
# fast corner kept 0.3 ns, and hold repair at the macro inputs grew sixfold.
set macro_clock_advance 1.08
set macro_clock_tolerance 0.08
set hold_margin 0.1
set setup_margin 0.8
set scan_input_delay_cell sg13g2_dlygate4sd1_1
set scan_output_buffer_cell sg13g2_buf_4
set slew_margin 10
set repair_max_slew 1.5
set cap_margin 10

# routing
set route_layers Metal2-Metal5
# Power recovery after the global route's repair, for a level that needs the
# area back, as release 1.11's fdpch did (run record 19).
set route_recover_power 0
set route_recover_margin 0.8
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set antenna_rounds 3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# finishing
set rcx_rules $platform_dir/rcx_patterns.rules

# outline and unit names of the level
source $flow_dir/levels/$design.tcl
