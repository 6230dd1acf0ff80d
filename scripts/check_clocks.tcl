source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file $::env(CLOCK_DEF)
set sdc_file $::env(CLOCK_SDC)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set fanout_limit [expr {[info exists ::env(CLOCK_FANOUT)] ? $::env(CLOCK_FANOUT) : 8}]
set typical_slew_limit 0.150
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

foreach path [list $def_file $sdc_file] {
  if {![file exists $path]} {
    puts "FAIL: $path not found"
    exit 1
  }
}

# libraries of the corner
dict set corner_libs typ [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib _typ_1p20V_25C.lib]
if {![dict exists $corner_libs $corner]} {
  puts "FAIL: no corner $corner, only [dict keys $corner_libs]"
  exit 1
}
lassign [dict get $corner_libs $corner] cell_lib macro_suffix
read_liberty $cell_lib
foreach master $macro_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/$master$macro_suffix
}

# layout
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}
read_def $def_file

# extracted parasitics
# Slews of long tree nets estimated from placement read up to three times the
# extracted ones, so the check judges the extracted layout only.
if {![info exists ::env(CLOCK_SPEF)] || $::env(CLOCK_SPEF) eq ""} {
  puts "FAIL: no parasitics given (CLOCK_SPEF)"
  exit 1
}
if {![file exists $::env(CLOCK_SPEF)]} {
  puts "FAIL: $::env(CLOCK_SPEF) not found"
  exit 1
}
read_spef $::env(CLOCK_SPEF)
set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"

# the SDC's clock-path transition limit, if it sets one
set clock_path_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    foreach word $args {
      if {[string is double -strict $word]} {
        set ::clock_path_limit $word
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "mode $mode, corner $corner, parasitics $parasitics"

# every pin of the clock network
set network {}
foreach pin [get_pins -hierarchical *] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks]} {
    dict set network [get_full_name $pin] [list $pin [lmap clock $clocks { get_name $clock }]]
  }
}
if {![dict size $network]} {
  puts "FAIL: no pin of $def_file carries a clock of $sdc_file"
  exit 1
}

# sinks, gates and buffers
set sinks {}
set macro_pins {}
set counts [dict create buffer 0 inverter 0 gate 0]
set drivers {}
set muxes {}
dict for {name entry} $network {
  lassign $entry pin clocks
  set inst [$pin instance]
  if {[get_property $pin direction] eq "output"} {
    lappend drivers $pin
    continue
  }
  if {[get_property $inst ref_name] in $macro_masters} {
    lappend macro_pins $pin
  } elseif {[get_property $pin is_register_clock] && ![get_property $inst is_clock_gate]} {
    lappend sinks $pin
  } elseif {[get_property $inst is_clock_gate]} {
    dict incr counts gate
  } elseif {[get_property $inst is_buffer]} {
    dict incr counts buffer
  } elseif {[get_property $inst is_inverter]} {
    dict incr counts inverter
  } else {
    dict lappend muxes [get_full_name $inst] $pin
  }
}
puts "clock network: [llength $sinks] register clock pins, [llength $macro_pins] macro clock pins,\
  [dict get $counts buffer] buffers, [dict get $counts inverter] inverters, [dict get $counts gate] gates,\
  [dict size $muxes] other cells"

# both clock pins of every macro on the clock
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $macro_clock_pins {
    if {![dict exists $network "[$inst getName]/$name"]} {
      fail "[$inst getName]/$name carries no clock"
    }
  }
}

# the tree counts as built when no clock port drives more pins than the fanout limit,
# and every other clock net is held to the same limit
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      dict set root_nets [[$port getNet] getName] [llength [[$port getNet] getITerms]]
    }
  }
}
set clock_nets $root_nets
foreach driver $drivers {
  set net [get_nets -of_objects $driver]
  if {$net eq "NULL"} continue
  dict set clock_nets [get_full_name $net] [llength [get_pins -of_objects $net -filter "direction == input"]]
}
set widest ""
set widest_fanout 0
set wide_nets 0
dict for {net fanout} $clock_nets {
  if {$fanout > $fanout_limit} {
    incr wide_nets
  }
  if {$fanout > $widest_fanout} {
    set widest_fanout $fanout
    set widest $net
  }
}
set bare_roots [dict filter $root_nets script {net fanout} { expr {$fanout > $fanout_limit} }]
if {[dict size $bare_roots]} {
  dict for {net fanout} $bare_roots {
    fail "no clock tree is built: the clock port net $net drives $fanout pins"
  }
} elseif {$wide_nets} {
  fail "$wide_nets clock nets drive more than $fanout_limit pins, $widest drives $widest_fanout"
} else {
  puts "clock tree: no clock net drives more than $fanout_limit pins, the widest ($widest) drives $widest_fanout"
}

# sinks behind a clock mux belong to the domain that it selects
proc cone {start} {
  global network
  set found {}
  set queue [list $start]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    set net [get_nets -of_objects $pin]
    if {$net eq "NULL"} continue
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {![dict exists $network $name] || [dict exists $found $name]} continue
      dict set found $name 1
      foreach out [get_pins -of_objects [$load instance] -filter "direction == output"] {
        if {[dict exists $network [get_full_name $out]]} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}
set behind_mux {}
dict for {inst pins} $muxes {
  foreach out [get_pins -of_objects [[lindex $pins 0] instance] -filter "direction == output"] {
    set behind_mux [dict merge $behind_mux [cone $out]]
  }
}

# latency midway between early and late arrival of the rising edge
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc spread {label pins} {
  if {![llength $pins]} {
    return {}
  }
  set times [lmap pin $pins { latency $pin }]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "%s: %d register sinks, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    $label [llength $pins] $low $high $mean [expr {$high - $low}]]
  return $mean
}

# insertion delay and skew by clock, and the domain behind the mux apart
foreach clock [all_clocks] {
  set name [get_name $clock]
  set own {}
  set muxed {}
  foreach pin $sinks {
    if {$name ni [lindex [dict get $network [get_full_name $pin]] 1]} continue
    if {[dict exists $behind_mux [get_full_name $pin]]} {
      lappend muxed $pin
    } else {
      lappend own $pin
    }
  }
  if {![llength $own] && ![llength $muxed]} {
    fail "clock $name reaches no register"
    continue
  }
  if {[llength $muxed] && [llength $own]} {
    spread "$name, all" [concat $own $muxed]
    spread "$name, behind the clock mux" $muxed
    set mean [spread "$name, the rest" $own]
  } else {
    set mean [spread $name [concat $own $muxed]]
  }

  # macro clock offset against the registers of its clock
  foreach pin $macro_pins {
    if {$name ni [lindex [dict get $network [get_full_name $pin]] 1]} continue
    puts [format "macro clock offset %s: %+.3f ns" [get_full_name $pin] [expr {[latency $pin] - $mean}]]
  }
}

# slew at every pin of the tree
# The SDC's clock-path limit holds at every corner. At the typical corner the
# sign-off's 150 ps for register clock pins is held at every pin of the tree.
if {$clock_path_limit eq ""} {
  fail "$sdc_file sets no clock-path transition limit"
  set clock_path_limit 1e9
}
set limit $clock_path_limit
if {$corner eq "typ"} {
  set limit [expr {min($limit, $typical_slew_limit)}]
}
set worst 0.0
set worst_pin ""
set over {}
dict for {name entry} $network {
  set slew [get_property [lindex $entry 0] slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [list $name $slew]
  }
}
puts [format "clock slew: worst %.1f ps at %s over %d pins, %d over the limit of %.0f ps" \
  [expr {$worst * 1000}] $worst_pin [dict size $network] [llength $over] [expr {$limit * 1000}]]
foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
  puts [format "  %s %.1f ps" {*}[lreplace $entry 1 1 [expr {[lindex $entry 1] * 1000}]]]
}
foreach name $macro_clock_pins {
  set slews {}
  foreach pin $macro_pins {
    if {[get_name $pin] eq $name} {
      lappend slews [get_property $pin slew_max]
    }
  }
  if {[llength $slews]} {
    puts [format "macro clock slew at %s: worst %.1f ps over %d pins" $name \
      [expr {[tcl::mathfunc::max {*}$slews] * 1000}] [llength $slews]]
  }
}
puts [format "FIGURE clock_slew_ps_%s_%s %.1f" $mode $corner [expr {$worst * 1000}]]
if {[llength $over]} {
  fail "[llength $over] clock pins have a slew over [format %.0f [expr {$limit * 1000}]] ps at $corner"
}

if {[llength $failures]} {
  exit 1
}
puts "PASS: clocks of $mode at $corner"
