source [file join [file dirname [info script]] .. flow settings.tcl]

# slow corner, extracted layout of the change
lassign [dict get $corner_libs slow] cell_lib macro_suffix
read_liberty $cell_lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/$master$macro_suffix
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $::env(SINKS_DEF)
read_spef $::env(SINKS_SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# each new flop against the other sinks of its leaf
set block [ord::get_db_block]
set handle [open $::env(SINKS_CELLS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set beyond 0.0
set flops 0
foreach name $names {
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  incr flops
  set leaf [$clock_pin getNet]
  set own [arrival [get_pins "[$inst getName]/CLK"]]
  set others {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst && [lsearch -exact $names [[$iterm getInst] getName]] < 0} {
      lappend others [arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  set low [tcl::mathfunc::min {*}$others]
  set high [tcl::mathfunc::max {*}$others]
  set excess [expr {max(0.0, $own - $high, $low - $own)}]
  set beyond [expr {max($beyond, $excess)}]
  puts [format "sink %s leaf %s arrival %.3f ns, leaf's other sinks %.3f to %.3f ns, %.1f ps beyond" \
    [$inst getName] [$leaf getName] $own $low $high [expr {$excess * 1000}]]
}
puts "FIGURE eco_sinks $flops"
puts [format "FIGURE eco_sink_beyond_leaf_ps %.1f" [expr {$beyond * 1000}]]
