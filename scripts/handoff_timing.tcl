source [file join [file dirname [info script]] .. flow settings.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set sdc_file $views_dir/$mode.sdc

# routed netlist at one corner
lassign [dict get $corner_libs $corner] cell_lib macro_suffix
read_liberty $cell_lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/$master$macro_suffix
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef

# the hand-off constraints must read without a message
utl::redirectStringBegin
read_sdc $sdc_file
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
  error "$sdc_file does not read cleanly"
}

# slack with the hand-off constraints
set summary [open $views_dir/work/$mode.$corner.slack.txt w]
foreach side {max min} kind {setup hold} {
  set slack [worst_slack -$side]
  puts $summary "$kind $slack"
  puts [format "%s %s %s: worst slack %.3f ns" $mode $corner $kind $slack]
}
close $summary
puts "$sdc_file reads cleanly at $corner"
