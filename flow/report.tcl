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

# memory self-test paths at slow
# The broadcast ends at the BIST inputs of the macros, the compare at each
# wrapper's fail flag, and the capture at the sequencer's registers fed from
# the pin registers. Each group's worst paths go to reports/STAGE_bist.txt.
proc bist_paths {stage} {
  global pnr_dir bist_unit
  set block [ord::get_db_block]
  set broadcast {}
  set flags {}
  set pin_registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[string match A_BIST_* $name] && $name ne "A_BIST_CLK" && [$iterm isInputSignal]} {
        lappend broadcast "[$inst getName]/$name"
      }
    }
    set wrapper [string map {.memory.u_macro ""} [$inst getName]]
    lappend flags {*}[get_cells -quiet "$wrapper.bist_fail*"]
    lappend pin_registers {*}[get_cells -quiet "$wrapper.read_data*"]
  }
  set sequencer [get_cells -quiet "$bist_unit.*"]
  if {![llength $flags] || ![llength $sequencer]} {
    return [list "self-test paths: no fail flags or no cells of $bist_unit"]
  }
  set groups [dict create \
    broadcast [list -to [get_pins $broadcast]] \
    compare [list -from $pin_registers -to $flags] \
    capture [list -from $pin_registers -to $sequencer]]
  set report [open $pnr_dir/reports/${stage}_bist.txt w]
  set parts {}
  dict for {group selection} $groups {
    set paths [find_timing_paths {*}$selection -path_delay max -corner slow -group_path_count 1]
    if {![llength $paths]} {
      lappend parts "$group none"
      continue
    }
    lappend parts [format "%s %.3f ns" $group [get_property [lindex $paths 0] slack]]
    puts $report "$group paths"
    close $report
    report_checks {*}$selection -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
      >> $pnr_dir/reports/${stage}_bist.txt
    set report [open $pnr_dir/reports/${stage}_bist.txt a]
  }
  close $report
  return [list "self-test paths at slow, worst slack: [join $parts {, }]"]
}

# compare cells of each macro
# The compare is every cell on a path from the pin register to the fail flag
# of its wrapper, found as the cells that lie both behind the pin register and
# ahead of the flag, buffers of repair included. Each is measured from the
# macro's pin edge, beside the macro or off its ends.
proc logic_cone {nets forward} {
  set cone [dict create]
  while {[llength $nets] && [dict size $cone] < 50000} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {($forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]) || [dict exists $cone [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      foreach next [$inst getITerms] {
        if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $cone
}

# fail flag, pin register and compare cells of a macro's wrapper
proc compare_parts {macro} {
  set block [ord::get_db_block]
  set wrapper [string map {.memory.u_macro ""} [$macro getName]]
  set flag {}
  set pin_register {}
  foreach inst [$block getInsts] {
    if {[string match "$wrapper.bist_fail*" [$inst getName]]} {
      set flag $inst
    } elseif {[string match "$wrapper.read_data*" [$inst getName]]} {
      lappend pin_register $inst
    }
  }
  if {$flag eq {} || ![llength $pin_register]} {
    error "no fail flag or pin register in $wrapper"
  }
  set outputs {}
  foreach inst $pin_register {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
  }
  set ahead [logic_cone [list [[$flag findITerm D] getNet]] 0]
  set behind [logic_cone $outputs 1]
  set compare {}
  dict for {name inst} $ahead {
    if {[dict exists $behind $name]} {
      lappend compare $inst
    }
  }
  return [dict create wrapper $wrapper flag $flag pin_register $pin_register compare $compare]
}

proc compare_spread {} {
  global macro_clock_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lines {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set parts [compare_parts $macro]
    dict with parts {}
    set box [$macro getBBox]
    set pin_box [[$macro findITerm [lindex $macro_clock_pins 0]] getBBox]
    set edge [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] ? [$box yMin] : [$box yMax]}]
    set distances {}
    foreach inst [concat [list $flag] $compare] {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      lappend distances [expr {(max(0, [$box xMin] - $x, $x - [$box xMax]) + abs($y - $edge)) / double($dbu)}]
    }
    set sorted [lsort -real [lrange $distances 1 end]]
    lappend lines [format "compare of %s: %d cells, half within %.0f um and all within %.0f um of the pin edge,\
      fail flag at %.0f um" $wrapper [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] \
      [lindex $sorted end] [lindex $distances 0]]
  }
  return $lines
}
