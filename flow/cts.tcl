source [file join [file dirname [info script]] settings.tcl]
set stage_input 4_3_place.odb
source $flow_dir/setup.tcl
source $flow_dir/report.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]

# tree and delay cells from the approved list
foreach cell [lsort -unique [concat $clock_buffers $clock_root_buffer $clock_delay_buffer $scan_input_delay_cell]] {
  foreach pattern $dont_use {
    if {[string match $pattern $cell]} {
      error "$cell is barred, so this stage may not use it"
    }
  }
}

# a buffer at every port that switches
buffer_ports

# scan inputs
# In shift mode the pclk registers run on clk_core behind the clock mux, so a
# chain that starts on one of them gets a hold check from its scan input that
# the functional constraints do not have. One delay cell behind each scan
# input buffer covers it. Both are kept out of the repairs, which would
# otherwise remove them.
foreach port [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$port getName]]} {
    continue
  }
  set port_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set delay_cell [insert_buffer -buffer_cell $scan_input_delay_cell -net [get_nets [[$iterm getNet] getName]] \
        -buffer_name scan_input_delay -net_name scan_input_delay]
    }
  }
  set_dont_touch [list [get_cells [$port_buffer getName]] $delay_cell]
}

# scan outputs
# The test_mode gates hold the scan outputs constant in functional mode, so
# buffering of the ports passes them by. Each gets its output buffer here.
foreach port [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$port getName]]} {
    continue
  }
  set port_buffer [insert_buffer -buffer_cell $scan_output_buffer_cell -net [get_nets [[$port getNet] getName]] \
    -buffer_name scan_output_buffer -net_name scan_output_buffer]
  set_dont_touch [list $port_buffer]
}

# macro clock pins off the tree
# The tree builder ignores latencies set on pins, so the SRAM clock pins,
# functional and BIST, are taken off the clock while the register tree is built.
set macro_clock_iterms [macro_clock_iterms]
set port_net [[$block findBTerm clk_core] getNet]
foreach iterm $macro_clock_iterms {
  if {[$iterm getNet] ne $port_net} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not clocked from the clock port"
  }
}
foreach iterm $macro_clock_iterms {
  $iterm disconnect
}

# options that only the place-and-route tool takes come from its hook
set tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# non-default rule of the trees' inner nets, where the level sets one
# The builder gives the upper half of the levels wider wires by default.
if {[info exists clock_tree_ndr]} {
  lappend tree_options -apply_ndr $clock_tree_ndr
}

# register tree
# Leaf clusters hold at most eight sinks close together, which the two smaller
# buffers drive within the slew limit. Left free, the builder sized about half
# the leaves of the release 1.6 netlists up to buf_8, 5,600 um2 more than
# release 1.4's tree, which the footprint of fdpch has no room for.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size -sink_clustering_buffer $clock_leaf_buffers {*}$tree_options
set ::clock_tree_built 1

# macro tree
# The SRAMs get a tree of their own from the clock port. Delay is then added
# at the root of whichever tree is early, until the macros are clocked
# macro_clock_advance ahead of the mean register at the slow corner.
set root_buffer [odb::dbInst_create $block [$db findMaster $clock_root_buffer] macro_clock_root]
set port_box [[$block findBTerm clk_core] getBBox]
$root_buffer setLocation [$port_box xMin] [$port_box yMin]
$root_buffer setPlacementStatus PLACED
set macro_net [odb::dbNet_create $block macro_clock]
foreach iterm [$root_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm connect $port_net
    set macro_root "[$root_buffer getName]/[[$iterm getMTerm] getName]"
  } elseif {[$iterm isOutputSignal]} {
    $iterm connect $macro_net
  }
}
foreach iterm $macro_clock_iterms {
  $iterm connect $macro_net
}
clock_tree_synthesis -clk_nets macro_clock -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size {*}$tree_options
global_connect
estimate_parasitics -placement

proc macro_clock_offset {corner} {
  global macro_clock_iterms
  set register [mean_clock_arrival clk_core $corner]
  set offsets {}
  foreach iterm $macro_clock_iterms {
    lappend offsets [expr {$register - [clock_arrival [iterm_pin $iterm] $corner]}]
  }
  return $offsets
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set register_root {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root_buffer} {
    lappend register_root "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set delay_stages 0
for {set step 0} {$step < 20} {incr step} {
  set offset [mean [macro_clock_offset slow]]
  puts [format "macro clock: %.3f ns ahead at slow after %d delay stages" $offset $delay_stages]
  if {abs($offset - $macro_clock_advance) <= $macro_clock_tolerance} {
    break
  }
  set late_root [expr {$offset < $macro_clock_advance ? $register_root : [list $macro_root]}]
  set stage [insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins $late_root] \
    -buffer_name clock_delay -net_name clock_delay]
  foreach iterm [[$block findInst [get_name $stage]] getITerms] {
    if {[$iterm isInputSignal]} {
      set stage_input "[get_name $stage]/[[$iterm getMTerm] getName]"
    }
  }
  if {$offset < $macro_clock_advance} {
    set register_root [list $stage_input]
  } else {
    set macro_root $stage_input
  }
  incr delay_stages
  estimate_parasitics -placement
}
if {abs([mean [macro_clock_offset slow]] - $macro_clock_advance) > $macro_clock_tolerance} {
  error "the macro clock advance did not settle near $macro_clock_advance ns"
}
global_connect

# wide rule on long clock nets, where the level sets a span
# The builder gives the rule by level, and the root nets of gated trees get
# none however far their sinks lie. Each clock net whose pins span more than
# clock_wide_span um takes the rule that most of the tree's ruled nets carry.
if {[info exists clock_wide_span]} {
  set rule_counts [dict create]
  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict incr rule_counts [$rule getName]
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] > 1} {
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
      if {$span > $clock_wide_span} {
        lappend spans [list $net $span]
      }
    }
  }
  if {[dict size $rule_counts] == 0} {
    error "no clock net carries a non-default rule to extend"
  }
  set rule_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $rule_counts] 0]
  set rule [$block findNonDefaultRule $rule_name]
  foreach item $spans {
    lassign $item net span
    $net setNonDefaultRule $rule
    puts [format "clock net %s spans %.0f um, rule %s" [$net getName] $span $rule_name]
  }
}

# constraints again, port budgets against the built tree
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp -nocase {warning|error} $sdc_messages]} {
  error "$sdc_file does not read cleanly after the tree"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold with the approved buffers and delay cell
# Repair keeps a margin on slew and load because it reads estimated nominal
# wires, and sign-off reads the slow corner with the largest extracted ones.
# The slew limit for repair is also tighter than the library's 2.5 ns, which
# long reset nets still broke at sign-off with the margin alone.
set_max_transition $repair_max_slew [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_remap -skip_pin_swap -setup_margin $setup_margin
set before [instance_names]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [added_cells $before]
repair_timing -recover_power 100 -skip_remap -skip_pin_swap -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# macro clock offset at each corner
set lines {}
foreach corner [dict keys $corner_libs] {
  set offsets [macro_clock_offset $corner]
  lappend lines [format "macro clock at %s: %.3f to %.3f ns ahead of the mean register at %.3f ns" $corner \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean_clock_arrival clk_core $corner]]
}
lappend lines [macro_clock_count $macro_clock_iterms]
lappend lines {*}[bist_paths cts]

# scan enable tree
set buffers 0
set widest 0
set loads [dict create]
set nets [list [[$block findBTerm scan_en] getNet]]
for {set i 0} {$i < [llength $nets]} {incr i} {
  set fanout 0
  foreach iterm [[lindex $nets $i] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      dict incr loads [[$iterm getMTerm] getName]
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
lappend lines "scan enable: [dict get $loads] behind $buffers buffers and inverters, largest fanout $widest"
lappend lines [format "hold repair: %d cells, %.0f um2" {*}$hold_cells]
lappend lines "run time [expr {[clock seconds] - $start_time}] s"

write_stage_report cts $lines
report_clock_skew -corner slow > $pnr_dir/reports/cts_skew.txt
report_clock_skew -hold -corner fast >> $pnr_dir/reports/cts_skew.txt
report_cts -out_file $pnr_dir/reports/cts_tree.txt
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded \
  > $pnr_dir/reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded \
  > $pnr_dir/reports/cts_hold.txt

write_db $pnr_dir/5_cts.odb
