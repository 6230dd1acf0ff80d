source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas from the netlist
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne "NULL"} {
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set final_cell_area [expr {($cell_area + $scan_growth) * $growth_after_scan}]
set core_needed [expr {($final_cell_area + $macro_area) / $target_utilization}]

# height of the L that the sizing rule gives
# Once a level's outline is fixed in its settings, which integration then
# holds, the rule only shows how far the netlist has moved from it.
set notch_share [expr {$notch_width_share * $notch_height_share}]
set a2 [expr {$aspect_ratio * (1.0 - $notch_share)}]
set a1 [expr {-2.0 * ($aspect_ratio * $core_margin_y + $core_margin_x)}]
set a0 [expr {4.0 * $core_margin_x * $core_margin_y - $core_needed}]
set height [expr {(-$a1 + sqrt($a1 * $a1 - 4.0 * $a2 * $a0)) / (2.0 * $a2)}]
set width [expr {$aspect_ratio * $height}]
puts [format "sizing: cells %.0f um2, scan %+.0f um2, grown %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_area $scan_growth $final_cell_area $macro_area $core_needed]
puts [format "sizing: L of %.1f x %.1f um at %.1f%%" $width $height [expr {100 * $target_utilization}]]

# outline on the site and row grid
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_height [expr {[[$lib findSite $site] getHeight] / double($dbu)}]
    set site_width [expr {[[$lib findSite $site] getWidth] / double($dbu)}]
  }
}
set sized_rows [expr {round(($height - 2 * $core_margin_y) / $row_height)}]

# The fixed figures give whole sites and rows, and every edge is then worked
# out from the core corner as the sizing rule did, so that pins and macros land
# on exactly the same grid points. A level without fixed figures takes the
# rule's L, rounded the same way.
set sized_outline [expr {[llength $die_size] == 0}]
if {$sized_outline} {
  set die_size [list $width $height]
  set die_notch_corner [list [expr {(1.0 - $notch_width_share) * $width}] [expr {(1.0 - $notch_height_share) * $height}]]
}
lassign $die_size fixed_right fixed_top
lassign $die_notch_corner fixed_notch_left fixed_notch_bottom
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + round(($fixed_right - 2 * $core_margin_x) / $site_width) * $site_width}]
set core_top [expr {$core_bottom + round(($fixed_top - 2 * $core_margin_y) / $row_height) * $row_height}]
set die_right [expr {$core_right + $core_margin_x}]
set die_top [expr {$core_top + $core_margin_y}]
set notch_left [expr {$core_left + round(($fixed_notch_left - 2 * $core_margin_x) / $site_width) * $site_width}]
set notch_bottom [expr {$core_bottom + round(($fixed_notch_bottom - 2 * $core_margin_y) / $row_height) * $row_height}]
set die_notch_left [expr {$notch_left + $core_margin_x}]
set die_notch_bottom [expr {$notch_bottom + $core_margin_y}]
foreach {name fixed value} [list "die width" $fixed_right $die_right "die height" $fixed_top $die_top \
    "notch corner x" $fixed_notch_left $die_notch_left "notch corner y" $fixed_notch_bottom $die_notch_bottom] {
  if {!$sized_outline && abs($fixed - $value) > 1e-6} {
    error "the fixed outline's $name of $fixed um is off the site and row grid"
  }
}
set rows [expr {round(($core_top - $core_bottom) / $row_height)}]
if {$die_top < $min_height} {
  error [format "the fixed L is %.0f um high, under the %.0f um that bank 2 needs below the notch" $die_top $min_height]
}
puts "sizing: the rule gives $sized_rows rows, the fixed outline has $rows"

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_right 0 $die_right $die_notch_bottom $die_notch_left $die_notch_bottom \
    $die_notch_left $die_top 0 $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $notch_bottom \
    $notch_left $notch_bottom $notch_left $core_top $core_left $core_top]

# tracks on the cell grid up to Metal5, none on TopMetal2
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getRoutingLevel] <= 5} {
    make_tracks [$layer getName] -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
  } elseif {[$layer getName] eq "TopMetal1"} {
    make_tracks TopMetal1
  }
}
set_routing_layers -signal $signal_layers

# macro slots
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

set slots {}
foreach {pattern orientation} [list \
  *sbuf_bank0* R0 *sbuf_bank1* MX *sbuf_bank2* R0 *sbuf_bank3* MX \
  *user_state* MX *path_table* MX *psum* $psum_orientation \
] {
  set inst [find_macro $pattern]
  set master [$inst getMaster]
  dict set slots $pattern [dict create inst $inst orientation $orientation \
    width [expr {[$master getWidth] / double($dbu)}] height [expr {[$master getHeight] / double($dbu)}]]
}
proc slot {pattern key} {
  global slots
  return [dict get $slots $pattern $key]
}

set bank_left [expr {$notch_left - $bank_setback - [slot *sbuf_bank0* width]}]
dict set slots *sbuf_bank0* x $bank_left
dict set slots *sbuf_bank0* y [expr {$core_top - [slot *sbuf_bank0* height]}]
dict set slots *sbuf_bank1* x $bank_left
dict set slots *sbuf_bank1* y [expr {[slot *sbuf_bank0* y] - $read_channel - [slot *sbuf_bank1* height]}]
dict set slots *sbuf_bank2* x [expr {$core_right - [slot *sbuf_bank2* width]}]
dict set slots *sbuf_bank2* y [expr {$notch_bottom - [slot *sbuf_bank2* height]}]
dict set slots *sbuf_bank3* x [expr {$core_right - [slot *sbuf_bank3* width]}]
dict set slots *sbuf_bank3* y [expr {[slot *sbuf_bank2* y] - $read_channel - [slot *sbuf_bank3* height]}]
dict set slots *user_state* x [expr {$core_right - [slot *user_state* width]}]
dict set slots *user_state* y $core_bottom
dict set slots *path_table* x $core_left
dict set slots *path_table* y $core_bottom
dict set slots *psum* x $core_left
dict set slots *psum* y [expr {$core_bottom + [slot *path_table* height] + $table_channel}]

# every slot inside the core, halos apart, right pair under the notch
set misfits {}
dict for {pattern slot} $slots {
  dict with slot {
    if {$x < $core_left || $y < $core_bottom || $x + $width > $core_right || $y + $height > $core_top
        || ($x + $width > $notch_left && $y + $height > $notch_bottom)} {
      lappend misfits "$pattern leaves the core"
    }
  }
}
foreach pattern {*sbuf_bank2* *sbuf_bank3*} {
  if {[slot $pattern x] - $macro_halo < $notch_left} {
    lappend misfits "$pattern and its halo reach past the notch edge"
  }
}
set patterns [dict keys $slots]
for {set i 0} {$i < [llength $patterns]} {incr i} {
  set first [lindex $patterns $i]
  foreach second [lrange $patterns [expr {$i + 1}] end] {
    if {[slot $first x] - $macro_halo < [slot $second x] + [slot $second width] + $macro_halo
        && [slot $second x] - $macro_halo < [slot $first x] + [slot $first width] + $macro_halo
        && [slot $first y] - $macro_halo < [slot $second y] + [slot $second height] + $macro_halo
        && [slot $second y] - $macro_halo < [slot $first y] + [slot $first height] + $macro_halo} {
      lappend misfits "halos of $first and $second overlap"
    }
  }
}
if {[llength $misfits] > 0} {
  error "macro slots do not fit the [format %.0f $die_top] um L: [join $misfits {; }]"
}

dict for {pattern slot} $slots {
  dict with slot {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# soft blockages at channel mouths
set left_channel_bottom [expr {[slot *sbuf_bank1* y] + [slot *sbuf_bank1* height]}]
set left_channel_top [slot *sbuf_bank0* y]
set right_channel_bottom [expr {[slot *sbuf_bank3* y] + [slot *sbuf_bank3* height]}]
set right_channel_top [slot *sbuf_bank2* y]
set table_channel_bottom [expr {[slot *path_table* y] + [slot *path_table* height]}]
set table_channel_top [slot *psum* y]
set bank_right [expr {$bank_left + [slot *sbuf_bank0* width]}]
set right_pair_left [slot *sbuf_bank2* x]
set table_right [expr {$core_left + [slot *path_table* width]}]
foreach region [list \
  [list $bank_left $left_channel_bottom [expr {$bank_left + $mouth_depth}] $left_channel_top] \
  [list [expr {$bank_right - $mouth_depth}] $left_channel_bottom $bank_right $left_channel_top] \
  [list $right_pair_left $right_channel_bottom [expr {$right_pair_left + $mouth_depth}] $right_channel_top] \
  [list [expr {$table_right - $mouth_depth}] $table_channel_bottom $table_right $table_channel_top]] {
  create_blockage -region $region -soft
}

# pins on their edges
proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary $names]
}
proc on_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# samples and clock on the notch edge, centred on the left read channel
set names [pin_names {s_axis_samp_*}]
set names [linsert $names [expr {[llength $names] / 2}] clk_core]
set centre [expr {($left_channel_bottom + $left_channel_top) / 2.0}]
set first [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2.0}]
if {$first < $die_notch_bottom + $pin_pitch || $first + [llength $names] * $pin_pitch > $die_top - $pin_pitch} {
  error "the sample pins do not fit on the notch edge"
}
set x [expr {$die_notch_left - $pin_length / 2.0}]
foreach name $names {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x [on_grid $first $track_pitch_y]] \
    -pin_size [list $pin_length $pin_width]
  set first [expr {$first + $pin_pitch}]
}

# results on the bottom edge, ending at the user-state halo
set names [pin_names {m_axis_rec_*}]
set x [expr {[slot *user_state* x] - $macro_halo - [llength $names] * $pin_pitch}]
if {$x < $table_right + $macro_halo} {
  error "the result pins do not fit between the path table and the user-state macro"
}
foreach name $names {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list [on_grid $x $track_pitch_x] [expr {$pin_length / 2.0}]] \
    -pin_size [list $pin_width $pin_length]
  set x [expr {$x + $pin_pitch}]
}

# scan pairs on the left edge, one per band of the chains
set x [expr {$pin_length / 2.0}]
set taken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set centre [expr {($chain + 0.5) * $die_top / $scan_chains}]
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] offset {-0.5 0.5} {
    set y [on_grid [expr {$centre + $offset * $pin_pitch}] $track_pitch_y]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] -pin_size [list $pin_length $pin_width]
    lappend taken $y
  }
}

# interface and test pins on the left edge, centred on the notch level
set names [concat [pin_names {apb_* pclk presetn}] [pin_names {frame_strobe rst_core_n scan_en test_mode}]]
set slots_left {}
for {set k -[llength $names]} {$k <= [llength $names]} {incr k} {
  set y [on_grid [expr {$die_notch_bottom + $k * $pin_pitch}] $track_pitch_y]
  set clear 1
  foreach other $taken {
    if {abs($y - $other) < 2 * $pin_pitch} {
      set clear 0
    }
  }
  if {$clear && $y > $pin_pitch && $y < $die_top - $pin_pitch} {
    lappend slots_left [list [expr {abs($y - $die_notch_bottom)}] $y]
  }
}
set slots_left [lsort -real -index 1 [lrange [lsort -real -index 0 $slots_left] 0 [expr {[llength $names] - 1}]]]
foreach name $names slot_left $slots_left {
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x [lindex $slot_left 1]] \
    -pin_size [list $pin_length $pin_width]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

set report [open $pnr_dir/reports/floorplan.txt w]
puts $report [format "cell area %.0f um2, scan growth %.0f um2, grown cell area %.0f um2, macro area %.0f um2" \
  $cell_area $scan_growth $final_cell_area $macro_area]
puts $report "rows: $rows fixed, $sized_rows by the sizing rule at [format %.1f%% [expr {100 * $target_utilization}]]"
puts $report [format "die %.2f x %.2f um, notch corner at %.2f %.2f, core %.2f %.2f to %.2f %.2f" \
  $die_right $die_top $die_notch_left $die_notch_bottom $core_left $core_bottom $core_right $core_top]
close $report

write_db $pnr_dir/1_floorplan.odb
