source [file join [file dirname [info script]] settings.tcl]
set stage_input 6_2_detail_route.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/report.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_time [clock seconds]

file delete -force $pnr_dir/reports/final_macro_hold.txt

# extracted parasitics, the one model of the rules at every corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $pnr_dir/$design.spef
read_spef $pnr_dir/$design.spef

# constraints again, so that port budgets count from the routed tree
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_messages [utl::redirectStringEnd]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  puts -nonewline $sdc_messages
  error "$sdc_file does not read cleanly on the routed layout"
}
set_propagated_clock [all_clocks]

# macro clock offset and limits
set lines {}
set macro_clock_iterms [macro_clock_iterms]
foreach corner [dict keys $corner_libs] {
  set register [mean_clock_arrival clk_core $corner]
  set offsets [lmap iterm $macro_clock_iterms {expr {$register - [clock_arrival [iterm_pin $iterm] $corner]}}]
  lappend lines [format "macro clock at %s: %.3f to %.3f ns ahead of the mean register at %.3f ns" $corner \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $register]
}
lappend lines [macro_clock_count $macro_clock_iterms]
lappend lines {*}[bist_paths final]
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend macro_inputs "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set macro_inputs [get_pins $macro_inputs]
set worst [tcl::mathfunc::min {*}[lmap pin $macro_inputs {get_property $pin slack_min}]]
lappend lines [format "hold at the macro inputs: worst slack %.3f ns over %d pins" $worst [llength $macro_inputs]]
foreach corner [dict keys $corner_libs] {
  report_checks -path_delay min -corner $corner -to $macro_inputs -format full_clock_expanded \
    >> $pnr_dir/reports/final_macro_hold.txt
}
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set limits [utl::redirectStringEnd]
set handle [open $pnr_dir/reports/final_limits.txt w]
puts -nonewline $handle $limits
close $handle
lappend lines "slew, capacitance and fanout violators: [regexp -all -line {VIOLATED} $limits]"
lappend lines "run time [expr {[clock seconds] - $start_time}] s"
write_stage_report final $lines

report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  > $pnr_dir/reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
  > $pnr_dir/reports/final_hold.txt
report_clock_skew -corner slow > $pnr_dir/reports/final_skew.txt
report_clock_skew -hold -corner fast >> $pnr_dir/reports/final_skew.txt
