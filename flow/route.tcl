source [file join [file dirname [info script]] settings.tcl]
set step $::env(ROUTE_STEP)
set stage_input [dict get {global 5_cts.odb detail 6_1_global_route.odb} $step]
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers
set block [ord::get_db_block]
set start_time [clock seconds]

proc setup_met {} {
  global corner_libs
  foreach corner [dict keys $corner_libs] {
    if {[sta::worst_slack -corner $corner -max] < 0} {
      return 0
    }
  }
  return 1
}

# global route
# Without -allow_congestion a route that ends with overflow stops the stage.
if {$step eq "global"} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $pnr_dir/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  write_stage_report global_route_before_repair

  global_route -start_incremental
  set_max_transition $repair_max_slew [current_design]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  # Global routing reads setup about 0.3 ns worse than the tree stage and the
  # extracted layout, so the margin is repaired after the tree and only a miss here.
  if {![setup_met]} {
    repair_timing -setup
  }
  set before [instance_names]
  repair_timing -hold -hold_margin $hold_margin
  set hold_cells [added_cells $before]
  if {$route_recover_power} {
    repair_timing -recover_power 100 -skip_remap -skip_pin_swap -setup_margin $route_recover_margin
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set lines [list [format "hold repair: %d cells, %.0f um2" {*}$hold_cells]]

  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  check_placement -verbose
  estimate_parasitics -global_routing
  lappend lines "run time [expr {[clock seconds] - $start_time}] s"
  write_stage_report global_route $lines
  write_guides $pnr_dir/reports/route.guide
  report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
    > $pnr_dir/reports/global_route_setup.txt
  report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
    > $pnr_dir/reports/global_route_hold.txt
  write_db $pnr_dir/6_1_global_route.odb
  exit
}

# fill, then detailed route
# Decap cells break the kit's Metal1 spacing rule (M1.b) beside some cells,
# so the rows are filled with plain filler cells only.
filler_placement $fill_cells
global_connect
check_placement -verbose

file delete -force $pnr_dir/reports/route_drc.rpt
detailed_route -output_drc $pnr_dir/reports/route_drc.rpt -verbose 1
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $pnr_dir/reports/route_drc.rpt -verbose 1
}

lassign [router_markers $pnr_dir/reports/route_drc.rpt] violations edge_markers
set antennas [check_antennas -report_file $pnr_dir/reports/antennas.txt]
write_stage_report detail_route [list "router violations $violations, port markers on the notch edge $edge_markers" \
  "antenna violations $antennas" "run time [expr {[clock seconds] - $start_time}] s"] 0

# layout out before any extraction
write_db $pnr_dir/6_2_detail_route.odb
write_def $pnr_dir/final.def
write_verilog $pnr_dir/$design.final.v

if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations are left"
}
