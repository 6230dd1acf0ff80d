# spare cell groups for metal-only changes
# Sourced by the placement stage once the chains are stitched and the tie
# cells split, so that neither step takes a spare. Each group is a block of
# spare_group_rows rows, placed at legal sites and locked.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group mix
set spare_mix {}
set spare_file [open $flow_dir/$spare_cells_file]
foreach line [lrange [split [read $spare_file] \n] 1 end] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] role cell count
  if {[$db findMaster $cell] eq "NULL"} {
    error "spare cell $cell is not in the library"
  }
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      error "spare cell $cell is barred"
    }
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend spare_mix [list ${role}_$k $cell]
  }
}
close $spare_file

# inputs of the mix and the tie cells they need
set tie_low_loads 0
foreach member $spare_mix {
  foreach mterm [[$db findMaster [lindex $member 1]] getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"
        && [$mterm getName] ni [list $spare_clock_pin $spare_reset_pin]} {
      incr tie_low_loads
    }
  }
}
set tie_lows [expr {($tie_low_loads + $tie_fanout - 1) / $tie_fanout}]
set members $spare_mix
for {set k 0} {$k < $tie_lows} {incr k} {
  lappend members [list tie_low_$k $spare_tie_low]
}
lappend members [list tie_high_0 $spare_tie_high]

# members packed into the rows of a group, widest first into the shortest row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set packed [lrepeat $spare_group_rows {}]
set filled [lrepeat $spare_group_rows 0]
set by_width {}
foreach member $members {
  lappend by_width [list {*}$member [[$db findMaster [lindex $member 1]] getWidth]]
}
foreach member [lsort -integer -decreasing -index 2 $by_width] {
  set row [lsearch -exact $filled [tcl::mathfunc::min {*}$filled]]
  lset packed $row [concat [lindex $packed $row] [list $member]]
  lset filled $row [expr {[lindex $filled $row] + [lindex $member 2]}]
}
set group_width [tcl::mathfunc::max {*}$filled]
set group_height [expr {$spare_group_rows * $row_height}]

# row segments by height, after the cuts at macro halos
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]

proc segment_at {y x0 x1} {
  global segments
  if {![dict exists $segments $y]} {
    return {}
  }
  foreach segment [dict get $segments $y] {
    lassign $segment left right orient
    if {$x0 >= $left && $x1 <= $right} {
      return $segment
    }
  }
  return {}
}

# lower left corner of a free block nearest a point, or {} if none within the search
set taken {}
proc free_block {x y} {
  global row_ys site_width row_height group_width group_height spare_group_rows spare_search taken dbu spare_gap
  set search [expr {round($spare_search * $dbu)}]
  set gap [expr {round($spare_gap * $dbu)}]
  set best {}
  set best_distance {}
  set first [lsearch -sorted -integer -bisect $row_ys [expr {$y - $group_height / 2}]]
  set span [expr {$search / $row_height + 1}]
  for {set index [expr {max(0, $first - $span)}]} {$index <= min([llength $row_ys] - $spare_group_rows, $first + $span)} \
      {incr index} {
    set bottom [lindex $row_ys $index]
    if {[lindex $row_ys [expr {$index + $spare_group_rows - 1}]] != $bottom + ($spare_group_rows - 1) * $row_height} {
      continue
    }
    set dy [expr {abs($bottom + $group_height / 2 - $y)}]
    if {$dy > $search} {
      continue
    }
    set found 0
    for {set step 0} {$step <= $search - $dy && !$found} {incr step [expr {8 * $site_width}]} {
      foreach sign {1 -1} {
        set left [expr {(($x - $group_width / 2 + $sign * $step) / $site_width) * $site_width}]
        set right [expr {$left + $group_width}]
        set fits 1
        for {set k 0} {$k < $spare_group_rows} {incr k} {
          if {[segment_at [expr {$bottom + $k * $row_height}] $left $right] eq {}} {
            set fits 0
          }
        }
        foreach box $taken {
          lassign $box x0 y0 x1 y1
          if {$left < $x1 + $gap && $x0 < $right + $gap && $bottom < $y1 + $gap && $y0 < $bottom + $group_height + $gap} {
            set fits 0
          }
        }
        if {!$fits} {
          continue
        }
        set found 1
        set distance [expr {$dy + abs($left + $group_width / 2 - $x)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best [list $left $bottom]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

proc centre_of {corner} {
  global group_width group_height
  list [expr {[lindex $corner 0] + $group_width / 2}] [expr {[lindex $corner 1] + $group_height / 2}]
}

# points on every row, both ends and a regular pitch
set demand {}
set pitch [expr {round($spare_sample_pitch * $dbu)}]
foreach y $row_ys {
  foreach segment [dict get $segments $y] {
    lassign $segment left right
    set centre_y [expr {$y + $row_height / 2}]
    for {set x $left} {$x < $right} {incr x $pitch} {
      lappend demand [list $x $centre_y]
    }
    lappend demand [list $right $centre_y]
  }
}

proc uncovered {centres} {
  global demand spare_reach dbu
  set reach [expr {round($spare_reach * $dbu)}]
  set left {}
  foreach point $demand {
    lassign $point x y
    set near 0
    foreach centre $centres {
      if {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend left $point
    }
  }
  return $left
}

# groups of a released layout stay where its committed table has them, so that a
# later metal-only change finds each spare at its released place
set corners {}
if {$spare_table ne ""} {
  set table_corners [dict create]
  set table_file [open $spare_table]
  foreach line [split [read $table_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "instance,*" $line]} {
      continue
    }
    lassign [split $line ,] name cell group x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    if {[dict exists $table_corners $group]} {
      lassign [dict get $table_corners $group] x0 y0
      set x [expr {min($x, $x0)}]
      set y [expr {min($y, $y0)}]
    }
    dict set table_corners $group [list $x $y]
  }
  close $table_file
  if {[dict size $table_corners] == 0} {
    error "$spare_table holds no spare group"
  }
  set corners [dict values $table_corners]
  puts "spare groups: [llength $corners] from $spare_table"
}

# logic-dense places first: the centre of each named unit's cells
set unit_sums [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach unit $spare_units {
    if {[string match "$unit*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      dict lappend unit_sums $unit [list $x $y]
      break
    }
  }
}
foreach unit [expr {$spare_table eq "" ? $spare_units : {}}] {
  if {![dict exists $unit_sums $unit]} {
    error "no cells of $unit for its spare group"
  }
  set points [dict get $unit_sums $unit]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set corner [free_block $x $y]
  if {$corner eq {}} {
    error "no room for the spare group of $unit"
  }
  lappend corners $corner
  lappend taken [list {*}$corner [expr {[lindex $corner 0] + $group_width}] [expr {[lindex $corner 1] + $group_height}]]
}

# a diamond lattice whose reach covers the plane, kept where it meets a row
# Each point moves to the nearest free block; rows still out of reach then
# get a group at their first uncovered point.
set lattice [expr {round($spare_lattice * $dbu)}]
set core [$block getCoreArea]
set lattice_points {}
for {set j -1} {[$core yMin] + $j * $lattice <= [$core yMax] + $lattice} {incr j} {
  set offset [expr {($j % 2) * $lattice}]
  for {set x [expr {[$core xMin] + $offset - 2 * $lattice}]} {$x <= [$core xMax] + $lattice} {incr x [expr {2 * $lattice}]} {
    lappend lattice_points [list $x [expr {[$core yMin] + $j * $lattice}]]
  }
}
foreach point [expr {$spare_table eq "" ? $lattice_points : {}}] {
  lassign $point x y
  set reaches 0
  foreach demand_point $demand {
    if {abs($x - [lindex $demand_point 0]) + abs($y - [lindex $demand_point 1]) <= $lattice} {
      set reaches 1
      break
    }
  }
  if {!$reaches} {
    continue
  }
  set near 0
  foreach corner $corners {
    lassign [centre_of $corner] cx cy
    if {abs($x - $cx) + abs($y - $cy) < $lattice / 2} {
      set near 1
    }
  }
  if {$near} {
    continue
  }
  set corner [free_block [expr {max([$core xMin], min([$core xMax], $x))}] [expr {max([$core yMin], min([$core yMax], $y))}]]
  if {$corner eq {}} {
    continue
  }
  lappend corners $corner
  lappend taken [list {*}$corner [expr {[lindex $corner 0] + $group_width}] [expr {[lindex $corner 1] + $group_height}]]
}
for {set round 0} {$round < 50 && $spare_table eq ""} {incr round} {
  set left [uncovered [lmap corner $corners {centre_of $corner}]]
  if {[llength $left] == 0} {
    break
  }
  set corner [free_block {*}[lindex $left 0]]
  if {$corner eq {}} {
    error "no room for a spare group near [lindex $left 0]"
  }
  lappend corners $corner
  lappend taken [list {*}$corner [expr {[lindex $corner 0] + $group_width}] [expr {[lindex $corner 1] + $group_height}]]
}
if {[llength [uncovered [lmap corner $corners {centre_of $corner}]]] > 0} {
  error "rows remain out of the $spare_reach um reach of a spare group"
}
if {[llength $corners] < $spare_min_groups} {
  error "[llength $corners] spare groups, under $spare_min_groups"
}

# groups, numbered from the bottom left
set clock_net [[$block findBTerm $spare_clock_port] getNet]
set corners [lsort -integer -index 0 [lsort -integer -index 1 $corners]]
set corners [lsort -command {apply {{a b} {
  global row_height
  set band_a [expr {[lindex $a 1] / (100 * $row_height)}]
  set band_b [expr {[lindex $b 1] / (100 * $row_height)}]
  expr {$band_a != $band_b ? $band_a - $band_b : [lindex $a 0] - [lindex $b 0]}
}}} $corners]
set group 0
foreach corner $corners {
  lassign $corner left bottom
  set prefix [format "%sg%02d_" $spare_prefix $group]
  set insts [dict create]

  # cells at their sites
  for {set k 0} {$k < $spare_group_rows} {incr k} {
    set y [expr {$bottom + $k * $row_height}]
    set orient [lindex [segment_at $y $left [expr {$left + $group_width}]] 2]
    set x $left
    foreach member [lindex $packed $k] {
      lassign $member role cell width
      set inst [odb::dbInst_create $block [$db findMaster $cell] $prefix$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      dict set insts $role $inst
      incr x $width
    }
  }

  # tie nets, at most tie_fanout inputs each
  set tie_nets {}
  for {set k 0} {$k < $tie_lows} {incr k} {
    set net [odb::dbNet_create $block ${prefix}tie_low_net_$k]
    [[dict get $insts tie_low_$k] findITerm L_LO] connect $net
    lappend tie_nets $net
  }
  set tie_high [odb::dbNet_create $block ${prefix}tie_high_net_0]
  [[dict get $insts tie_high_0] findITerm L_HI] connect $tie_high
  set load 0
  foreach member $spare_mix {
    set inst [dict get $insts [lindex $member 0]]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getName] eq $spare_clock_pin} {
        $iterm connect $clock_net
      } elseif {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {[$mterm getName] eq $spare_reset_pin} {
        $iterm connect $tie_high
      } else {
        $iterm connect [lindex $tie_nets [expr {$load / $tie_fanout}]]
        incr load
      }
    }
  }

  # held from repair, the flop apart since a held sink stops the tree builder
  dict for {role inst} $insts {
    if {![string match "flop_*" $role]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [concat $tie_nets [list $tie_high]] {
    $net setDoNotTouch 1
  }
  incr group
}
global_connect
puts [format "spares: %d groups of %d cells, %.1f x %.1f um each, reach %.0f um" $group [llength $members] \
  [expr {$group_width / double($dbu)}] [expr {$group_height / double($dbu)}] $spare_reach]
