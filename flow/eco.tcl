source [file join [file dirname [info script]] settings.tcl]
set stage_input 6_2_detail_route.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_script [file normalize $::env(ECO_SCRIPT)]
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set start_time [clock seconds]

read_spef $pnr_dir/$design.spef

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set list {}
    foreach iterm [$net getITerms] {
      lappend list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# a spare is unused while its inputs hang on tie cells or the clock and its outputs are open
proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"
        && ![string match "$::spare_prefix*tie_*" [$net getName]]} {
      return 0
    }
  }
  return 1
}

set before [net_pins]
set places [cell_places]
set metal_only [expr {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)}]

if {$metal_only} {
  # metal-only edits
  # The spares are held from repair in the base layout. They are opened for
  # the edits and held again where they stay unused. No cell may be added,
  # removed, moved or resized, fill included.
  foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  source $eco_script
  set changed {}
  set after_places [cell_places]
  dict for {name place} $places {
    if {![dict exists $after_places $name] || [dict get $after_places $name] ne $place} {
      lappend changed $name
    }
  }
  dict for {name place} $after_places {
    if {![dict exists $places $name]} {
      lappend changed $name
    }
  }
  if {[llength $changed] > 0} {
    error "a metal-only change added, removed, moved or resized [llength $changed] cells, first [lindex $changed 0]"
  }
  set used 0
  set used_boxes {}
  foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} {
      continue
    }
    if {[string match "*_tie_*" [$inst getName]]} {
      $inst setDoNotTouch 1
    } elseif {![unused_spare $inst]} {
      incr used
      lappend used_boxes [$inst getBBox]
    } elseif {![string match "*_flop_*" [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match "$spare_prefix*tie_*" [$net getName]]} {
      $net setDoNotTouch 1
    }
  }

  # nets whose pins changed lose their wires and go to the router alone
  # Every other net keeps its wiring exactly. flow/eco_route.tcl routes the
  # changed nets against the rest held as fixed wiring.
  set after [net_pins]
  set rerouted {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
      lappend rerouted $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # spare pins under held wiring
  # The outputs of an idle spare are open, so nothing kept a way to them free,
  # and wires of neighbouring nets may cover them. Nets with wiring on Metal1
  # or Metal2 over a spare in use are routed again with the changed nets.
  set covering 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getName] in $rerouted} {
      continue
    }
    set over 0
    $shapes begin [$net getWire]
    while {!$over && [$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 2} {
        continue
      }
      foreach box $used_boxes {
        if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
            && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
          set over 1
          break
        }
      }
    }
    if {$over} {
      lappend rerouted [$net getName]
      odb::dbWire_destroy [$net getWire]
      incr covering
    }
  }

  set removed_nets 0
  dict for {name pins} $before {
    if {[$block findNet $name] eq "NULL"} {
      incr removed_nets
    }
  }
  if {$removed_nets > 0} {
    error "a metal-only change removed $removed_nets nets"
  }
  set list_file [open $eco_dir/changed_nets.txt w]
  puts $list_file [join $rerouted "\n"]
  close $list_file
  write_def $eco_dir/patched.def
  set lines [list "nets unwired for rerouting [llength $rerouted], $covering of them for wiring over spares in use" \
    "metal only: no cell added, removed, moved or resized; $used spare cells in use" \
    "run time [expr {[clock seconds] - $start_time}] s"]
  write_stage_report eco_edit $lines 0
  file rename -force $pnr_dir/reports/eco_edit.txt $eco_dir/eco_edit.txt
  exit
} else {
  # edits on a locked placement
  # Cells that stood before the edits are locked while the new ones are
  # legalized, so that only new and resized cells move.
  remove_fillers
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  source $eco_script
  detailed_placement
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# reroute what the edits touched
set after [net_pins]
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {(![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]) && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
global_route -end_incremental
file delete -force $eco_dir/route_drc.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose
lassign [router_markers $eco_dir/route_drc.rpt] violations edge_markers
set antennas [check_antennas -report_file $eco_dir/antennas.txt]

set lines [list "nets unwired for rerouting $touched" "router violations $violations, port markers on the notch edge $edge_markers" \
  "antenna violations $antennas"]
lappend lines "run time [expr {[clock seconds] - $start_time}] s"
write_stage_report eco $lines 0
file rename -force $pnr_dir/reports/eco.txt $eco_dir/eco.txt
write_db $eco_dir/6_3_eco.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/$design.final.v

if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations are left"
}
