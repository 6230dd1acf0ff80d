# clocks
# One file for both functional modes, the clk_core period from the mode's
# variable: func at 8.68 ns (115.2 MHz, 30 cycles a chip) when it is unset,
# func_fast at 7.23 ns (138.3 MHz, 36 cycles a chip). Every other figure,
# the outside delays of the ports included, is the same in both modes.
if {[info exists ::env(CLK_CORE_PERIOD)] && $::env(CLK_CORE_PERIOD) ne ""} {
  set core_period $::env(CLK_CORE_PERIOD)
} else {
  set core_period 8.68
}
set apb_period 20.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock network transition
# 150 ps at typical, the limit at register clock pins, scaled by 1.54, the
# least ratio of slow to typical output transition among the tree's cells
set_max_transition -clock_path 0.23 [all_clocks]

# functional mode
# test_mode low selects pclk at the pclk-domain clock mux and the synchronized resets; scan_en stays free,
# so shift paths and the scan enable tree are timed here at the functional period
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# samples
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 3.5 [get_ports {s_axis_samp_tdata[*] s_axis_samp_tvalid}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {s_axis_samp_tdata[*] s_axis_samp_tvalid}]
set_output_delay {*}$core_clock -max 3.5 [get_ports s_axis_samp_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_samp_tready]

# frame strobe
set_input_delay {*}$core_clock -max 3.9 [get_ports frame_strobe]
set_input_delay {*}$core_clock -min 0.0 [get_ports frame_strobe]

# results
set_output_delay {*}$core_clock -max 4.3 [get_ports {m_axis_rec_tdata[*] m_axis_rec_tvalid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {m_axis_rec_tdata[*] m_axis_rec_tvalid}]
set_input_delay {*}$core_clock -max 4.3 [get_ports m_axis_rec_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_rec_tready]

# scan and test
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# apb
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clock domain crossings
# pclk and clk_core are asynchronous. every crossing is a two-flop synchronizer or held data qualified
# by one, so the skew between the domains is ignored and the data path is bounded to one clk_core
# period, which keeps held words settled before the synchronized request samples them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# no hold relation exists between asynchronous clocks; the synchronizers absorb any arrival time
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# reset inputs
# rst_core_n and presetn are asserted asynchronously and released through the reset synchronizers,
# whose first stage samples them without a clock relation; bound that path to one clk_core period
set reset_inputs [get_ports {rst_core_n presetn}]
set reset_capture [get_pins -hierarchical *reset*sync*/D]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs -to $reset_capture
# the synchronizers absorb any arrival time, so the raw reset has no hold requirement
set_false_path -hold -from $reset_inputs -to $reset_capture
