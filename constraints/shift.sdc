# clocks
set shift_period 40.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock network transition
# 150 ps at typical, the limit at register clock pins, scaled by 1.54, the
# least ratio of slow to typical output transition among the tree's cells
set_max_transition -clock_path 0.23 [all_clocks]

# scan shift mode
# test_mode high runs the pclk domain on clk_core through its clock mux and bypasses the reset
# synchronizers, so clk_core is the only clock
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets released while the chains shift, so no reset edge is timed here
set_case_analysis 1 [get_ports {rst_core_n presetn}]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl

# every port against the scan clock
set core_clock [at_mean_arrival clk_core]
set port_budget [expr {0.4 * $shift_period}]
set_input_delay {*}$core_clock -max $port_budget [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $port_budget [all_outputs]
set_output_delay {*}$core_clock -min 0.0 [all_outputs]
