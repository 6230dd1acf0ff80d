source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set sdc_file [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/$mode.sdc"}]
set output $views_dir/$mode.sdc

# routed netlist with the parasitics of each corner
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  lassign $libs cell_lib macro_suffix
  read_liberty -corner $corner $cell_lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/$master$macro_suffix
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_verilog $views_dir/$design.v
link_design $design
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner $views_dir/${design}_$corner.spef
}

# the mode's constraints with port budgets from the built trees
set ::clock_tree_built 1
read_sdc $sdc_file

set text [read [open $sdc_file]]
set clocks [lsort -unique [lmap {match clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $text] { set clock }]]
set references {}
set summary [open $views_dir/work/$mode.clocks.txt w]
foreach clock $clocks {
  set words [at_mean_arrival $clock]
  if {![dict exists $words -reference_pin]} {
    error "at_mean_arrival $clock gave no reference pin: [join $words]"
  }
  set pin [get_full_name [dict get $words -reference_pin]]
  dict set references $clock $pin
  set means [lmap corner [dict keys $corner_libs] { mean_clock_arrival $clock $corner }]
  puts $summary "$clock $pin $means"
  puts "$mode: $clock mean register arrival [join $means { and }] ns at [dict keys $corner_libs], reference pin $pin"
}
close $summary

# the mode's clk_core period as a number, so that the file reads without the mode's variable
set period_start [string first "if \{\[info exists ::env(CLK_CORE_PERIOD)\]" $text]
if {$period_start >= 0} {
  set period_end [string first "\n\}\n" $text $period_start]
  set period [get_property [get_clocks clk_core] period]
  set text [string replace $text $period_start [expr {$period_end + 2}] "set core_period $period\n"]
}

# literal reference pins in place of the sign-off procedures
set lines {}
set replaced 0
foreach line [split [string trimright $text] "\n"] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    lappend lines "# clocks as built in the routed layout, and each port budget counted from the register"
    lappend lines "# clock pin nearest the mean arrival of its clock at the slow and fast corners"
    lappend lines "set_propagated_clock \[all_clocks\]"
    incr replaced
    continue
  }
  foreach clock $clocks {
    set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock]}\]\]"
    set line [string map [list "\[at_mean_arrival $clock\]" $words] $line]
  }
  lappend lines $line
}
set written [join $lines "\n"]
if {$replaced != 1 || [regexp {at_mean_arrival|mean_clock_arrival|^\s*source\s|\n\s*source\s} $written]} {
  error "$sdc_file: expected one source of the sign-off procedures and every at_mean_arrival resolved"
}
set channel [open $output w]
puts $channel $written
close $channel
puts "wrote $output"
