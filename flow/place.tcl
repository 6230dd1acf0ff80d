source [file join [file dirname [info script]] settings.tcl]
set step $::env(PLACE_STEP)
set stage_input [dict get {global 3_pdn.odb detail 4_2_scan_stitch.odb} $step]
source $flow_dir/setup.tcl
source $flow_dir/report.tcl

# tie nets
# Synthesis leaves one tie cell for every constant, so the tie-high of the
# 5,300 flops without a reset drives one net. Repairs would buffer that net as
# a tree; it is held whole here and split into local tie cells once placed.
proc tie_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [list $inst [$iterm getNet]]
        }
      }
    }
  }
  return $nets
}

# global placement, scan chains still open
if {$step eq "global"} {
  foreach tie [tie_nets] {
    set_dont_touch [get_nets [[lindex $tie 1] getName]]
  }

  # self-test sequencer at the centroid of the macros
  # Its broadcast reaches every macro, so its registers, the only cells that
  # keep its name, are held in a square at the centroid of the macro centres.
  set block [ord::get_db_block]
  set macro_centres {}
  set bist_cells {}
  set bist_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend macro_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[string match "$bist_unit.*" [$inst getName]]} {
      lappend bist_cells $inst
      set bist_area [expr {$bist_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {![llength $bist_cells]} {
    error "no cells of $bist_unit"
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $macro_centres {lindex $point 0}]] / [llength $macro_centres]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $macro_centres {lindex $point 1}]] / [llength $macro_centres]}]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round(sqrt($bist_area / $bist_fence_utilization) / 2)}]
  set fence [list [expr {$centre_x - $half}] [expr {$centre_y - $half}] [expr {$centre_x + $half}] [expr {$centre_y + $half}]]
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[lindex $fence 0] < [$box xMax] + $halo && [$box xMin] - $halo < [lindex $fence 2]
        && [lindex $fence 1] < [$box yMax] + $halo && [$box yMin] - $halo < [lindex $fence 3]} {
      error "the fence of $bist_unit at the macro centroid meets the halo of [$inst getName]"
    }
  }
  set region [odb::dbRegion_create $block $bist_unit]
  odb::dbBox_create $region {*}$fence
  foreach inst $bist_cells {
    $region addInst $inst
  }
  puts [format "fence of %s: %d cells, %.0f um2, in %.0f um square at %.1f %.1f um" $bist_unit [llength $bist_cells] \
    [expr {$bist_area / $dbu / $dbu}] [expr {2.0 * $half / $dbu}] [expr {double($centre_x) / $dbu}] \
    [expr {double($centre_y) / $dbu}]]

  global_placement -timing_driven -density $place_density
  write_db $pnr_dir/4_1_global.odb
  exit
}

# local tie cells
# Loads are split by location across the longer side, in parts of whole
# groups, until a group is within the fanout limit. Each group gets its own
# tie cell at its centre, and its net stays out of the repairs.
proc tie_groups {loads} {
  global tie_fanout
  if {[llength $loads] <= $tie_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
  set groups [expr {([llength $sorted] + $tie_fanout - 1) / $tie_fanout}]
  set half [expr {$tie_fanout * (($groups + 1) / 2)}]
  concat [tie_groups [lrange $sorted 0 $half-1]] [tie_groups [lrange $sorted $half end]]
}

set block [ord::get_db_block]
set tie_cells 0
foreach tie [tie_nets] {
  lassign $tie tie_inst tie_net
  unset_dont_touch [get_nets [$tie_net getName]]
  set master [$tie_inst getMaster]
  foreach iterm [$tie_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [[$iterm getMTerm] getName]
    }
  }
  set loads {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm getInst] eq $tie_inst} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm $x $y]
  }
  foreach group [tie_groups $loads] {
    set cell [odb::dbInst_create $block $master tie_[incr tie_cells]]
    set net [odb::dbNet_create $block tie_net_$tie_cells]
    [$cell findITerm $output] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set_dont_touch [get_nets [$net getName]]
  }
  odb::dbInst_destroy $tie_inst
  odb::dbNet_destroy $tie_net
}
global_connect
puts "tie cells: $tie_cells, at most $tie_fanout loads each"

source $flow_dir/spares.tcl

# repair and legalize
# macro clock advance as ideal latency
# The tree stage clocks the macros ahead of the registers for the hold of
# their inputs. The same advance on their clock pins here lets the placed
# timing and its repair see the macro read paths as the tree will build them.
set macro_clock_iterms [macro_clock_iterms]
set_clock_latency [expr {-$macro_clock_advance}] [lmap iterm $macro_clock_iterms {iterm_pin $iterm}]

# setup is repaired here too, so that the placed timing is judged with the drive strengths that the tree stage
# would give the same paths
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_remap -skip_pin_swap -copy_registers off -setup_margin $place_setup_margin
# Setup repair sizes up cells off the worst paths too. Giving their slack back
# as area here took about 10,000 um2 (0.3 % of the core) from the final layout.
repair_timing -recover_power 100 -skip_remap -skip_pin_swap -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# last repair without power recovery
# Legalization after the recovery can stretch a net that the recovery left
# with a small driver: release 1.7's fdpch480 placement with its released
# spare groups read -1.28 ns on such a net. One more repair, which gives no
# slack back, brings the paths under the margin to it again.
if {[sta::worst_slack -corner slow -max] < $place_setup_margin} {
  repair_timing -setup -skip_remap -skip_pin_swap -copy_registers off -setup_margin $place_setup_margin
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
}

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
puts $report [macro_clock_count $macro_clock_iterms]
foreach line [concat [bist_paths place] [compare_spread]] {
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  > $pnr_dir/reports/place_setup.txt
report_design_area

# placed timing before the tree
# A layout whose placed setup slack at slow is under the level's goal goes no
# further: its worst paths are read and the RTL or floorplan is fixed first.
set placed_slack [sta::worst_slack -corner slow -max]
if {$placed_slack < $place_setup_goal} {
  error [format "placed setup slack %.3f ns at slow is under the goal of %.2f ns (reports/place_setup.txt)" \
    $placed_slack $place_setup_goal]
}

write_db $pnr_dir/4_3_place.odb
write_def $pnr_dir/$design.placed.def
write_verilog $pnr_dir/$design.placed.v
