foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)

# boundary loads of the functional constraints
# No clock is defined, because the timer then gives every pin behind a clock gate
# the full clock rate in place of its dumped activity.
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "VCD $::env(POWER_VCD)"
report_power -digits 6

# instances
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set left 0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$figures] \t]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] ne "vcd"} {
      if {$left < 10} {
        puts "UNANNOTATED [get_full_name $pin] [get_property $pin activity]"
      }
      incr left
    }
  }
}
close $table
puts "UNANNOTATED pins $left"
