source [file join [file dirname [info script]] settings.tcl]
set step $::env(PLACE_STEP)
set stage_input [dict get {global 3_pdn.odb detail 4_2_scan_stitch.odb} $step]
source $flow_dir/setup.tcl

# global placement, scan chains still open
if {$step eq "global"} {
  global_placement -timing_driven -density $place_density
  write_db $pnr_dir/4_1_global.odb
  exit
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# every register clocked, every endpoint timed
if {![check_setup -verbose -no_clock]} {
  error "registers without a clock"
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set listing [utl::redirectStringEnd]
puts -nonewline $listing

# An endpoint that only a set_max_delay from a port bounds counts as
# constrained, as in sign-off, though the setup check lists it.
set unconstrained {}
foreach line [lrange [split $listing \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {[llength $endpoint] == 0} {
    set endpoint [get_ports -quiet $name]
  }
  set slack [get_property $endpoint slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  error "unconstrained endpoints: $unconstrained"
}

# macros legal, supplies joined
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point x y
  if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
    set notch_x [expr {$x - round($core_margin_x * $dbu)}]
    set notch_y [expr {$y - round($core_margin_y * $dbu)}]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    error "$name is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    error "$name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "$name overlaps [$other getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is broken"
  }
}

# placed timing, ideal clocks
set report [open $pnr_dir/reports/place.txt w]
puts $report [format "setup at slow: worst slack %.3f ns, total negative slack %.3f ns" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
foreach corner [dict keys $corner_libs] {
  puts $report [format "hold at %s: worst slack %.3f ns" $corner [sta::worst_slack -corner $corner -min]]
}
close $report
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  > $pnr_dir/reports/place_setup.txt
report_design_area

write_db $pnr_dir/4_3_place.odb
write_def $pnr_dir/$design.placed.def
write_verilog $pnr_dir/$design.placed.v
