file mkdir $pnr_dir/reports

# libraries by corner
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  lassign $libs cell_lib macro_suffix
  read_liberty -corner $corner $cell_lib
  foreach master $macro_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/$master$macro_suffix
  }
}

# design or last stage
if {[info exists stage_input]} {
  read_db $pnr_dir/$stage_input
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $macro_masters {
    read_lef $kit_dir/sg13g2_sram/lef/$master.lef
  }
  read_verilog $netlist
  link_design $design
}

# constraints, every object found
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp -nocase {warning|error} $sdc_messages]} {
  error "$sdc_file does not read cleanly"
}
source $rc_script
if {[info exists stage_input]} {
  set_routing_layers -signal $signal_layers
}

# approved cells only
if {![file exists $dont_use_file]} {
  error "no list of barred cells at $dont_use_file: synthesis writes it"
}
set dont_use [regexp -all -inline {\S+} [read [open $dont_use_file]]]
set_dont_use $dont_use

# allowed scan flop of the same drive, else the next larger, else the largest
proc scan_twin {master} {
  global dont_use
  if {![regexp {^sg13g2_d(f\w+)_(\d+)$} [$master getName] -> kind drive]} {
    return NULL
  }
  set twins {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^sg13g2_sd${kind}_(\\d+)\$" $name -> size]} {
        continue
      }
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        dict set twins $size $candidate
      }
    }
  }
  if {[dict size $twins] == 0} {
    return NULL
  }
  set sizes [lsort -integer [dict keys $twins]]
  foreach size $sizes {
    if {$size >= $drive} {
      return [dict get $twins $size]
    }
  }
  return [dict get $twins [lindex $sizes end]]
}

# macro clock pins that carry a clock
# A BIST clock pin that a tie cell holds, as up to release 1.7, is left out.
proc macro_clock_iterms {} {
  global macro_clock_pins
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $macro_clock_pins {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [llength [get_property [iterm_pin $iterm] clocks]]} {
        lappend iterms $iterm
      } elseif {$name eq [lindex $macro_clock_pins 0]} {
        error "[$inst getName]/$name carries no clock"
      }
    }
  }
  return $iterms
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc macro_clock_count {iterms} {
  set counts [dict create]
  foreach iterm $iterms {
    dict incr counts [[$iterm getMTerm] getName]
  }
  set parts [lmap {name count} $counts {string cat "$name $count"}]
  return "macro clock pins on the macro tree: [llength $iterms] ([join $parts {, }])"
}
