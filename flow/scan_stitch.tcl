source [file join [file dirname [info script]] settings.tcl]
set stage_input 4_1_global.odb
source $flow_dir/setup.tcl

set block [ord::get_db_block]

# tie nets, held whole through placement, are open to the edits below
set tie_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend tie_nets [$net getName]
  }
}

# scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match $spare_prefix* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $scan_chains} {
  error "only [llength $flops] scan flops for $scan_chains chains"
}

# synchronizer first stages, whose D comes from outside their synchronizer
set groups {}
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  set parts [split $name /.]
  for {set i 0} {$i < [llength $parts] - 1} {incr i} {
    foreach pattern $synchronizer_patterns {
      if {[string match $pattern [lindex $parts $i]]} {
        dict set groups [join [lrange $parts 0 $i] /] $name 1
      }
    }
  }
}
set first_stages {}
dict for {group members} $groups {
  foreach name [dict keys $members] {
    set net [[[$block findInst $name] findITerm D] getNet]
    set fed_inside 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $members [[$iterm getInst] getName]]} {
          set fed_inside 1
        }
      }
    }
    if {!$fed_inside} {
      dict set first_stages $name 1
    }
  }
}

# chain ends must be able to drive an output port
proc may_end_chain {inst} {
  global first_stages
  if {[dict exists $first_stages [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

# drop a net that drives nothing, with the cells that only fed it
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set keep 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set keep 1
      } elseif {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    if {!$keep} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        remove_unloaded $input
      }
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Synthesis ties the test enable of the clock gates that it infers low, which
# would stop their flops in shift. Every gate is opened by scan_en instead.
set gates {}
foreach inst [$block getInsts] {
  set test_pin [$inst findITerm SCE]
  if {$test_pin ne "NULL" && [$inst findITerm GCLK] ne "NULL" && [$test_pin getNet] ne $scan_enable} {
    lappend gates $inst
  }
}
set opened 0
foreach inst $gates {
  set test_pin [$inst findITerm SCE]
  set old [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $scan_enable
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  incr opened
}
puts "scan stitch: $opened clock gates moved to scan_en"

# scan outputs are gated by test_mode, so that they stay known in functional mode
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [[ord::get_db] findMaster $scan_out_gate_cell]
if {$test_mode eq "NULL" || $gate_master eq "NULL"} {
  error "scan output gating needs the test_mode net and $scan_out_gate_cell"
}

# clock net of a flop, the root or the output of its clock gate
proc clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Bands of equal flop count from the bottom up, one per chain. Each band is
# walked in an even number of strips, left to right and back, so that every
# chain starts and ends at the left edge beside its scan ports. Within a strip
# the flops of one clock net follow each other, in the order of their mean
# position. Neighbours behind different clock gates see the skew between the
# gates' branches in shift, which hold repair would pay for with buffers.
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
set start 0
set report [open $pnr_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set bottom [lindex $band 0 2]
  set band_height [expr {max(1, [lindex $band end 2] - $bottom)}]
  set strips [expr {2 * max(1, round($band_height / (2.0 * $scan_strip_height * [$block getDbUnitsPerMicron])))}]
  set order {}
  set group_sum [dict create]
  set group_count [dict create]
  foreach flop $band {
    lassign $flop inst x y
    set strip [expr {min($strips - 1, int(($y - $bottom) * $strips / $band_height))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    set group "$strip [clock_net $inst]"
    dict incr group_sum $group $along
    dict incr group_count $group
    lappend order [list $inst $strip $along $group]
  }
  set order [lmap entry $order {
    set group [lindex $entry 3]
    lreplace $entry 3 3 [expr {[dict get $group_sum $group] / [dict get $group_count $group]}]
  }]
  set order [lsort -integer -index 2 $order]
  set order [lsort -integer -index 3 $order]
  set order [lsort -integer -index 1 $order]
  set chain_insts [lmap entry $order {lindex $entry 0}]

  set last [expr {[llength $chain_insts] - 1}]
  while {$last >= 0 && ![may_end_chain [lindex $chain_insts $last]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain has no flop that may end it"
  }
  set chain_insts [concat [lreplace $chain_insts $last $last] [list [lindex $chain_insts $last]]]

  # wire scan_in, SCD through Q, scan_out
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $chain_insts {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      $q connect $net
    }
  }

  # the scan output was tied off until now
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $old
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $gated
  $scan_out connect $gated
  set end_box [[lindex $chain_insts end] getBBox]
  $gate setLocation [$end_box xMin] [$end_box yMin]
  $gate setPlacementStatus PLACED

  puts $report "chain $chain: [llength $chain_insts] flops, $strips strips,\
    [[lindex $chain_insts 0] getName] to [[lindex $chain_insts end] getName]"
}
close $report
puts "scan stitch: $total flops in $scan_chains chains"

# supplies of the scan output gates
global_connect

foreach name $tie_nets {
  if {[$block findNet $name] ne "NULL"} {
    [$block findNet $name] setDoNotTouch 1
  }
}
write_db $pnr_dir/4_2_scan_stitch.odb
