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

# edits on a locked placement
# Cells that stood before the edits are locked while the new ones are
# legalized, so that only new and resized cells move.
set before [net_pins]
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
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage_report eco [list "nets unwired for rerouting $touched" "run time [expr {[clock seconds] - $start_time}] s"] 0
file rename -force $pnr_dir/reports/eco.txt $eco_dir/eco.txt
write_db $eco_dir/6_3_eco.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/$design.final.v
