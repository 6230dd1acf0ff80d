source [file join [file dirname [info script]] .. flow settings.tcl]

set side $::env(VIEW_SIDE)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_MODEL)
set views_dir $::env(VIEWS_DIR)
set output $::env(VIEW_FIGURES)
set input_transition 0.0966

read_lef $tech_lef
if {$side eq "block"} {
  lassign [dict get $corner_libs $corner] cell_lib macro_suffix
  read_liberty $cell_lib
  foreach master $macro_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/$master$macro_suffix
  }
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_$corner.spef
} else {
  read_liberty $views_dir/$model.lib
  read_lef $views_dir/$design.lef

  # one instance of the model behind the block's own ports
  set netlist [read [open $views_dir/$design.v]]
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist]
  set wrapper $views_dir/work/${design}_model.v
  set channel [open $wrapper w]
  set names [lmap {match direction range name} $declarations { set name }]
  puts $channel "module ${design}_model ([join $names {, }]);"
  foreach {match direction range name} $declarations {
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  $design block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_model
}

set figures {}
proc figure {name value} {
  global figures
  dict set figures $name $value
  puts [format "%-32s %.4f" $name $value]
}

# clock port capacitance, before any load is set
with_output_to_variable report {report_net -digits 5 clk_core}
if {![regexp {Total capacitance:\s+([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
  error "no capacitance in report_net clk_core"
}
figure capacitance_clk_core_pf [expr {$high eq "" ? $low : $high}]

# the mode's clocks, case analysis, derates and loads, with an input transition at a breakpoint of the models' tables
# Uncertainty is set to zero so that every figure is the block's own delay or constraint.
set sdc_file [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/$mode.sdc"}]
set text [read [open $sdc_file]]
set head [lindex [regexp -inline {^(.*?)\n\s*source\s} $text] 1]
if {$head eq ""} {
  error "$sdc_file: no source line ends the clock and boundary part"
}
set kept [lmap line [split $head "\n"] {expr {[regexp {^\s*set_driving_cell} $line] ? "" : $line}}]
eval [join $kept "\n"]
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]
set_input_transition $input_transition [all_inputs]
set period [get_property [get_clocks clk_core] period]

# ports compared in each mode, at zero delay
set port_groups {
  func {
    inputs {s_axis_samp_tdata {s_axis_samp_tdata[*]} frame_strobe frame_strobe}
    outputs {m_axis_rec_tdata {m_axis_rec_tdata[*]} s_axis_samp_tready s_axis_samp_tready}
  }
  func_fast {
    inputs {s_axis_samp_tdata {s_axis_samp_tdata[*]} frame_strobe frame_strobe}
    outputs {m_axis_rec_tdata {m_axis_rec_tdata[*]} s_axis_samp_tready s_axis_samp_tready}
  }
  shift {
    inputs {scan_in {scan_in[*]}}
    outputs {scan_out {scan_out[*]}}
  }
}
set input_groups [dict get $port_groups $mode inputs]
set output_groups [dict get $port_groups $mode outputs]
set_input_delay 0 -clock clk_core [get_ports [dict values $input_groups]]
set_output_delay 0 -clock clk_core [get_ports [dict values $output_groups]]

# input setup and hold, and clock to output, over each group of ports
foreach {name ports} $input_groups {
  set setup [lmap port [get_ports $ports] {
    expr {$period - [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] slack]}
  }]
  set hold [lmap port [get_ports $ports] {
    expr {-[get_property [lindex [find_timing_paths -from $port -path_delay min] 0] slack]}
  }]
  figure setup_$name [tcl::mathfunc::max {*}$setup]
  figure hold_$name [tcl::mathfunc::max {*}$hold]
}
foreach {name ports} $output_groups {
  set latest [lmap port [get_ports $ports] {
    expr {$period - [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]}
  }]
  set earliest [lmap port [get_ports $ports] {
    get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack
  }]
  figure clock_to_${name}_max [tcl::mathfunc::max {*}$latest]
  figure clock_to_${name}_min [tcl::mathfunc::min {*}$earliest]
}

# the clock port
# insertion delay of clk_core, from the tree or from the model's clock tree arcs
# The timer does not apply a model's clock tree arcs as latency, so they are read from its table.
if {$side eq "block"} {
  with_output_to_variable report {report_clock_latency -clock clk_core -digits 5}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $report -> early late]} {
    error "no latency in report_clock_latency -clock clk_core"
  }
} else {
  set liberty [read [open $views_dir/$model.lib]]
  regexp {pin\("clk_core"\) \{(.*?)\n    \}} $liberty -> clock_pin
  foreach kind {min max} {
    set table [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $table $clock_pin -> template values]} {
      error "no ${kind}_clock_tree_path table on clk_core"
    }
    set axis [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $axis $liberty -> index]} {
      error "no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set position [lsearch -real -exact $index $input_transition]
    if {$position < 0} {
      error "$input_transition is no breakpoint of the clock tree table ($index)"
    }
    set [expr {$kind eq "min" ? "early" : "late"}] [lindex $values $position]
  }
}
figure latency_clk_core_min $early
figure latency_clk_core_max $late

# narrowest clock pulse at the port that every sink still accepts
with_output_to_variable report {report_check_types -min_pulse_width -verbose -digits 5}
set edges [regexp -all -inline {\n\s*([0-9.]+)\s+[0-9.]+\s+clock (\S+) \((rise|fall) edge\)} $report]
if {[llength $edges] < 8 || ![regexp {([-0-9.]+)\s+slack} $report -> slack]} {
  error "no pulse width check in report_check_types"
}
lassign $edges - open clock
lassign [lrange $edges 4 end] - close
figure min_pulse_width_$clock [expr {abs($close - $open) - $slack}]

set channel [open $output w]
dict for {name value} $figures {
  puts $channel "$name $value"
}
close $channel
