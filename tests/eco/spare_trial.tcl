# trial of a metal-only change: a status bit from two register outputs
# A spare NAND2 of group 12 takes the Q of the nearest register and of one
# about 300 um away, its inverter makes the AND, and the group's spare flop
# registers it. The bit drives nothing, so the function of the block is
# unchanged, and the nets show the reroute, the long wire and its antennas.

set group ${spare_prefix}g12_
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare {role} {
  global block group
  set inst [$block findInst $group$role]
  if {$inst eq "NULL"} {
    error "no spare $group$role"
  }
  return $inst
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# register outputs near and far
lassign [[spare flop_0] getLocation] centre_x centre_y
set near {}
set far {}
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [string match $spare_prefix* [$inst getName]] || [$q getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}]
  if {$near eq {} || $distance < [lindex $near 0]} {
    set near [list $distance [$q getNet]]
  }
  if {$distance <= 320 && ($far eq {} || $distance > [lindex $far 0])} {
    set far [list $distance [$q getNet]]
  }
}
puts [format "spare trial: registers %.0f um and %.0f um from group 12" [lindex $near 0] [lindex $far 0]]

# nand, inverter, flop
set nand [spare nand2_0]
set inverter [spare inverter_0]
set flop [spare flop_0]
move_pin $nand A [lindex $near 1]
move_pin $nand B [lindex $far 1]
set nand_out [odb::dbNet_create $block ${group}trial_nand]
[$nand findITerm Y] connect $nand_out
move_pin $inverter A $nand_out
set both [odb::dbNet_create $block ${group}trial_both]
[$inverter findITerm Y] connect $both
move_pin $flop D $both
