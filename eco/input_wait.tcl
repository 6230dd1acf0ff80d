source $::env(ECO_PATCH_TCL)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# a net of the base and every copy of it behind buffers
proc buffered_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

# The copy of a base net nearest to a place, never a port's own net. A copy
# at the fanout limit counts 100 um further away, so that repair seldom has
# to split a net, and one that the change already loads 50 um nearer, so
# that fewer base nets are rerouted.
proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc nearest_copy {net place} {
  global max_fanout full_penalty reuse_bonus
  set best NULL
  foreach copy [buffered_copies $net] {
    if {[llength [$copy getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $copy]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance [centre [$driver getInst]] $place]
    if {[load_count $copy] >= $max_fanout} {
      set gap [expr {$gap + $full_penalty}]
    }
    if {[dict exists $::used_nets [$copy getName]]} {
      set gap [expr {$gap - $reuse_bonus}]
    }
    if {$best eq "NULL" || $gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "no usable copy of [$net getName]"
  }
  dict set ::used_nets [$best getName] 1
  return $best
}
set max_fanout 8
set full_penalty [expr {100 * $dbu}]
set reuse_bonus [expr {50 * $dbu}]
set used_nets [dict create]

# base net of a reference from the patch: {port NAME} or {net NAME}
proc base_net {reference} {
  global block
  lassign $reference kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port $name not found"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        return [[[$iterm getInst] findITerm X] getNet]
      }
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "base net $name not found in the routed layout"
  }
  return $net
}

# new instances and nets
set new_insts [dict create]
set new_nets [dict create]
set unit_of [dict create]
# names as the database keeps them, with bus brackets escaped
proc new_name {name} {
  if {[regexp {^_(\d+)_$} $name -> number]} {
    return eco_$number
  }
  return [string map {[ \\[ ] \\]} $name]
}

foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master inputs outputs
  set cell_master [$db findMaster $master]
  if {[lsearch -exact -index 0 $eco_registers $name] >= 0} {
    set cell_master [scan_twin $cell_master]
  }
  if {$cell_master eq "NULL"} {
    error "no usable master for $name ($master)"
  }
  set inst [odb::dbInst_create $block $cell_master [new_name $name]]
  dict set new_insts $name $inst
  foreach {pin net_name} $outputs {
    set net [odb::dbNet_create $block [new_name $net_name]]
    [$inst findITerm $pin] connect $net
    dict set new_nets $net_name $net
  }
}

# Each new cell belongs to the unit of the registers that it feeds, so that
# the waiting flop and its gate stay at the sample pins and the counters at
# the register block.
set unit_of [dict create]
foreach entry $eco_registers {
  dict set unit_of [lindex $entry 0] [lindex [split [lindex $entry 0] .] 0]
}
foreach entry $eco_changed_pins {
  dict set unit_of [lindex $entry 0] [lindex [split [lindex $entry 0] .] 0]
}
set loads_of [dict create]
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master inputs
  foreach {pin reference} $inputs {
    if {[lindex $reference 0] eq "new"} {
      dict lappend loads_of [lindex $reference 1] $name
    }
  }
}
foreach entry $eco_changed_pins {
  lassign $entry name pin reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend loads_of [lindex $reference 1] $name
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach entry $eco_cells {
    lassign $entry name master inputs outputs
    if {[dict exists $unit_of $name]} {
      continue
    }
    set units {}
    foreach {pin net_name} $outputs {
      foreach load [expr {[dict exists $loads_of $net_name] ? [dict get $loads_of $net_name] : {}}] {
        if {[dict exists $unit_of $load]} {
          lappend units [dict get $unit_of $load]
        }
      }
    }
    if {[llength $units]} {
      dict set unit_of $name [expr {"u_cfg_regs" in $units ? "u_cfg_regs" : [lindex $units 0]}]
      set changed 1
    }
  }
}

# first places: the mean of the base pins that a cell reads, then of its
# neighbours in the same unit, with registers pulled by their inputs alone
set places [dict create]
set anchors [dict create]
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master inputs
  set points {}
  foreach {pin reference} $inputs {
    if {[lindex $reference 0] ne "new" && $pin ni {CLK RESET_B}} {
      lappend points [centre [[driver_of [base_net $reference]] getInst]]
    }
  }
  dict set anchors $name $points
}
foreach entry $eco_changed_pins {
  lassign $entry name
  dict set places $name [centre [$block findInst $name]]
}
set unit_places [dict create]
foreach {name points} $anchors {
  foreach point $points {
    dict lappend unit_places [dict get $unit_of $name] $point
  }
}
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
foreach {name points} $anchors {
  dict set places $name [mean [dict get $unit_places [dict get $unit_of $name]]]
}
set new_driver [dict create]
foreach entry [concat $eco_registers $eco_cells] {
  foreach {pin net_name} [lindex $entry 3] {
    dict set new_driver $net_name [lindex $entry 0]
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach entry [concat $eco_registers $eco_cells] {
    lassign $entry name master inputs outputs
    set points [dict get $anchors $name]
    foreach {pin reference} $inputs {
      if {[lindex $reference 0] eq "new"} {
        set driver [dict get $new_driver [lindex $reference 1]]
        if {[dict get $unit_of $driver] eq [dict get $unit_of $name]} {
          lappend points [dict get $places $driver]
        }
      }
    }
    if {[lsearch -exact -index 0 $eco_registers $name] < 0} {
      foreach {pin net_name} $outputs {
        foreach load [expr {[dict exists $loads_of $net_name] ? [dict get $loads_of $net_name] : {}}] {
          if {[dict get $unit_of $load] eq [dict get $unit_of $name]} {
            lappend points [dict get $places $load]
          }
        }
      }
    }
    if {[llength $points]} {
      dict set places $name [mean $points]
    }
  }
}
dict for {name inst} $new_insts {
  lassign [dict get $places $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# inputs of the new cells, each from the nearest copy of its base net
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master inputs
  set inst [dict get $new_insts $name]
  foreach {pin reference} $inputs {
    if {$pin eq "CLK"} {
      continue
    }
    if {[lindex $reference 0] eq "new"} {
      set net [dict get $new_nets [lindex $reference 1]]
    } else {
      set net [nearest_copy [base_net $reference] [dict get $places $name]]
    }
    [$inst findITerm $pin] connect $net
  }
}

# changed register inputs; the base logic that only they read goes
set removed 0
proc remove_unread {net} {
  global removed
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed_names [$inst getName]
  odb::dbInst_destroy $inst
  incr removed
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}
set removed_names {}
foreach entry $eco_changed_pins {
  lassign $entry name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {[lindex $reference 0] eq "new"} {
    $iterm connect [dict get $new_nets [lindex $reference 1]]
  } else {
    $iterm connect [nearest_copy [base_net $reference] [centre [$block findInst $name]]]
  }
  remove_unread $old
}
lappend report_lines "cells added: [dict size $new_insts] ([llength $eco_registers] registers)"
lappend report_lines "base cells removed: $removed"

# legal places for the new cells beside the locked base
detailed_placement
foreach inst [dict values $new_insts] {
  $inst setPlacementStatus PLACED
}

# Clock leaves of clk_core ahead of every gate, each taking new sinks up to
# the fanout limit. A flop goes to the nearest leaf that still has room, one
# that already took a new flop counting 50 um nearer.
set clock_max_fanout 8
set trunk [list [[$block findBTerm clk_core] getNet]]
set leaves {}
for {set i 0} {$i < [llength $trunk]} {incr i} {
  set net [lindex $trunk $i]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst getMaster] getName] in $clock_buffers} {
      lappend trunk [[$inst findITerm X] getNet]
    } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net
  }
}
set room [dict create]
foreach leaf $leaves {
  set loads 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  dict set room $leaf [expr {$clock_max_fanout - $loads}]
}
set free $room

# Only leaves whose sinks see the clock near the registers' mean arrival at
# the slow corner take new flops, because every register on a port path (the
# scan enable makes that all of them) must lie within 0.5 ns of the mean.
set mean_arrival [mean_clock_arrival clk_core slow]
set leaf_window 0.15
set leaf_reach [expr {400 * $dbu}]
set leaf_arrivals [dict create]
proc leaf_arrival {leaf} {
  global leaf_arrivals
  if {![dict exists $leaf_arrivals $leaf]} {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        dict set leaf_arrivals $leaf [clock_arrival $pin slow]
        break
      }
    }
  }
  return [dict get $leaf_arrivals $leaf]
}
set new_sinks {}
foreach entry $eco_registers {
  set inst [dict get $new_insts [lindex $entry 0]]
  set place [centre $inst]
  set best NULL
  foreach leaf $leaves {
    if {[dict get $room $leaf] <= 0} {
      continue
    }
    set gap [distance [centre [[driver_of $leaf] getInst]] $place]
    if {$gap > $leaf_reach || abs([leaf_arrival $leaf] - $mean_arrival) > $leaf_window} {
      continue
    }
    set score [expr {$gap - ([dict get $room $leaf] < [dict get $free $leaf] ? $reuse_bonus : 0)}]
    if {$best eq "NULL" || $score < $best_score} {
      set best $leaf
      set best_gap $gap
      set best_score $score
    }
  }
  if {$best eq "NULL"} {
    error "no clock leaf has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  dict incr room $best -1
  lappend new_sinks [list [$inst getName] [$best getName] [expr {$best_gap / double($dbu)}] \
    [format %.3f [leaf_arrival $best]]]
}

# scan enable from the nearest copy of scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach entry $eco_registers {
  set inst [dict get $new_insts [lindex $entry 0]]
  [$inst findITerm SCE] connect [nearest_copy $scan_enable [centre $inst]]
}

# the chains as stitched, from each scan input through the flops' Q, past
# port buffers, hold delay cells and inverter pairs
proc scan_path_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
        set output [[lindex [lmap pin [[$iterm getInst] getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {$net ne "NULL"} {
    set next NULL
    foreach copy [scan_path_copies $net] {
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    lappend order $next
    set net [[$next findITerm Q] getNet]
  }
  return $order
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains [trace_chain $chain]
}

# every chain ends within one flop of the others
set lengths [lmap order $chains {llength $order}]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $eco_registers]}]
set quota [lrepeat $scan_chains 0]
set by_length [lsort -integer -decreasing -indices $lengths]
set longer [expr {$total % $scan_chains}]
set rank 0
foreach chain $by_length {
  set target [expr {$total / $scan_chains + ($rank < $longer ? 1 : 0)}]
  lset quota $chain [expr {$target - [lindex $lengths $chain]}]
  if {[lindex $quota $chain] < 0} {
    error "chain $chain is already longer than its share: lengths $lengths, $total flops in all"
  }
  incr rank
}

# Each new flop follows the nearest flop of a chain that still has quota,
# and flops that follow the same flop are chained in turn.
set inserts [dict create]
foreach entry $eco_registers {
  set inst [dict get $new_insts [lindex $entry 0]]
  set place [centre $inst]
  set best_chain -1
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lindex $quota $chain] <= 0} {
      continue
    }
    set index 0
    foreach flop [lindex $chains $chain] {
      set gap [distance [centre $flop] $place]
      if {$best_chain < 0 || $gap < $best_gap} {
        set best_chain $chain
        set best_index $index
        set best_gap $gap
      }
      incr index
    }
  }
  lset quota $best_chain [expr {[lindex $quota $best_chain] - 1}]
  dict lappend inserts [list $best_chain $best_index] $inst
}
set stitched 0
dict for {key insts} $inserts {
  lassign $key chain index
  set after [lindex $chains $chain $index]
  set previous [[$after findITerm Q] getNet]
  set next_pin NULL
  foreach copy [scan_path_copies $previous] {
    foreach iterm [$copy getITerms] {
      set pin [[$iterm getMTerm] getName]
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ($pin eq "SCD" || [string match scan_out_gate_* [$load getName]])} {
        set next_pin $iterm
      }
    }
  }
  if {$next_pin eq "NULL"} {
    error "chain $chain: nothing follows [$after getName]"
  }
  set next_net [$next_pin getNet]
  $next_pin disconnect
  set net $next_net
  foreach inst $insts {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    incr stitched
  }
  $next_pin connect $net
}
set lengths_after {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths_after [llength [trace_chain $chain]]
}
lappend report_lines "new flops stitched: $stitched"
lappend report_lines "chain lengths: $lengths before, $lengths_after after"
if {[tcl::mathfunc::max {*}$lengths_after] - [tcl::mathfunc::min {*}$lengths_after] > 1} {
  error "chains differ by more than one flop: $lengths_after"
}

global_connect

# Repairs see only the new cells and the base nets that gained loads; every
# other base cell and net is held, so that none is moved or resized.
set touched_nets [dict create]
dict for {name inst} $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach entry $eco_changed_pins {
  set net [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
  dict set touched_nets [$net getName] 1
}
set new_names [dict create]
foreach inst [dict values $new_insts] {
  dict set new_names [$inst getName] 1
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
lappend report_lines "nets open to repair: [dict size $touched_nets]"

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set handle [open $eco_dir/changes.txt w]
puts $handle [join $report_lines \n]
puts $handle "removed: [join $removed_names { }]"
puts $handle [format "mean register clock arrival at slow: %.3f ns" $mean_arrival]
foreach sink $new_sinks {
  puts $handle "new clock sink: [join $sink { }]"
}
close $handle
puts [join $report_lines \n]
