proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc added_cells {before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return [list $count $area]
}

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set area [expr {double([$core dx]) * [$core dy]}]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax]} {
      set notch_x [expr {$x - ([$die xMax] - [$core xMax])}]
      set notch_y [expr {$y - ([$die yMax] - [$core yMax])}]
      set area [expr {$area - double([$core xMax] - $notch_x) * ([$core yMax] - $notch_y)}]
    }
  }
  return [expr {$area / $dbu / $dbu}]
}

proc write_stage_report {stage {extra {}} {timing 1}} {
  global pnr_dir corner_libs
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [core_area_um2]

  set report [open $pnr_dir/reports/$stage.txt w]
  foreach corner [expr {$timing ? [dict keys $corner_libs] : {}}] {
    puts $report [format "setup at %s: worst slack %.3f ns, total negative slack %.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max]]
  }
  foreach corner [expr {$timing ? [dict keys $corner_libs] : {}}] {
    puts $report [format "hold at %s: worst slack %.3f ns, total negative slack %.3f ns" $corner \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach line $extra {
    puts $report $line
  }
  close $report
}

# router markers
# The router marks each port on the notch's vertical edge as a short with the
# die outline. These markers have no width and lie on the edge itself, and
# the sign-off check does not raise them, so they are counted apart.
proc router_markers {report_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch_edge [expr {$x / double($dbu)}]
    }
  }
  set violations 0
  set edge_markers 0
  set text ""
  if {[file exists $report_file]} {
    set text [read [open $report_file]]
  }
  foreach {marker kind sources x1 y1 x2 y2} [regexp -all -inline \
      {violation type: (\S+)\s+srcs: ([^\n]*)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    if {$kind eq "Short" && [regexp {^net:(\S+) obstruction:\s*$} $sources -> net] && [$block findBTerm $net] ne "NULL"
        && abs($x1 - $notch_edge) < 0.01 && abs($x2 - $notch_edge) < 0.01} {
      incr edge_markers
    } else {
      incr violations
    }
  }
  return [list $violations $edge_markers]
}
