source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/report.tcl
set eco_dir $::env(ECO_DIR)
set step $::env(ECO_ROUTE_STEP)
set start_time [clock seconds]

read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}

# load: the spliced layout becomes the database of the change
if {$step eq "load"} {
  read_def $eco_dir/final.def
  set block [ord::get_db_block]
  check_placement -verbose
  set antennas [check_antennas -report_file $eco_dir/antennas.txt]
  write_db $eco_dir/6_3_eco.odb
  write_verilog $eco_dir/$design.final.v
  write_def $eco_dir/final.reread.def
  set report [open $eco_dir/eco_load.txt w]
  puts $report "antenna violations $antennas"
  close $report
  if {$antennas > 0} {
    error "$antennas antenna violations in the spliced layout"
  }
  exit
}

# scratch session of the patched layout
# It starts from the patched DEF rather than the edit session's database, so
# that the router sees only the wiring written there.
read_def $eco_dir/patched.def
set block [ord::get_db_block]
set changed [dict create]
foreach name [split [string trim [read [open $eco_dir/changed_nets.txt]]] "\n"] {
  dict set changed $name 1
}

# every unchanged net becomes special wiring with its exact shapes
# The router then takes it as a fixed obstacle and moves none of its wires.
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held, [dict size $changed] nets to route"

# the changed nets alone
set_routing_layers -signal $route_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
file delete -force $eco_dir/route_drc.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1

# antennas of the new wires
# A diode would be a new cell in the base layers, so the rule is met with
# bridges to a higher metal.
for {set round 0} {$round < $antenna_rounds && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
}
lassign [router_markers $eco_dir/route_drc.rpt] violations edge_markers
set antennas [check_antennas -report_file $eco_dir/antennas_changed.txt]

# the held wiring is left out of the scratch DEF, which only gives the changed nets
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $eco_dir/routed_changes.def

set report [open $eco_dir/eco_route.txt w]
puts $report "nets held as fixed wiring $held"
puts $report "nets routed [dict size $changed]"
puts $report "router violations $violations, port markers on the notch edge $edge_markers"
puts $report "antenna violations $antennas"
puts $report "run time [expr {[clock seconds] - $start_time}] s"
close $report
if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations are left"
}
