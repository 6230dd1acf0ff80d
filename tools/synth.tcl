set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# the standard cells come first because the first library sets the time unit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $::env(SYNTH_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# approved cells
proc read_cell_list {path} {
    set handle [open $path]
    set names [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] {}]
    close $handle
    if {![llength $names]} { error "$path lists no cell" }
    return $names
}
set approved [read_cell_list $::env(APPROVED_CELLS)]
set removed [read_cell_list $::env(DONT_USE_CELLS)]
foreach cell [get_lib_cells sg13g2_*] {
    set name [get_name $cell]
    if {$name ni $approved && $name ni $removed} {
        error "$name is in neither cell list; the lists are older than the library"
    }
}
set_dont_use $removed

# design rules
# registers keep their names and polarity, so the RTL check and the equivalence proof pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $::env(SYNTH_RESETS)

# clock gating
# inferred gates use the test-enabled gate, which has to be on the approved list
set clock_gate_cell sg13g2_slgcp_1
if {$::env(SYNTH_CLOCK_GATING)} {
    if {$clock_gate_cell ni $approved} {
        error "$clock_gate_cell is not on the approved list"
    }
    set_clock_gating -cells $clock_gate_cell -min_bits $::env(SYNTH_GATE_MIN_BITS)
} else {
    set_clock_gating -off
}

# unit paths
# logic is still optimised across units, then each cell is grouped into its unit and named by its path
# the kept borders buffer some high-fanout nets that the flat netlist leaves to layout
# modules under 20 gates (reset synchronizers, clock mux) stay flat, so the constraints still find their flops
set write_options {}
if {$::env(SYNTH_UNIT_NAMES)} {
    set_keep_hierarchy -all -across -min_size 20
    set write_options {-flat -paths}
}

# design
set options {}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
write_netlist {*}$write_options $out_dir/$::env(SYNTH_TOP).v
write_hints $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_check_types > $out_dir/design_rules.txt

# summary
set counts [dict create]
set cells 0
set area 0.0
set macros 0
set macro_area 0.0
set buffers 0
set inverters 0
set ties 0
set clock_gates 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts $master
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[get_property $cell is_inverter]} {
        incr inverters
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    } elseif {[string match *gcp* $master]} {
        incr clock_gates
    }
}

set flops 0
set flop_area 0.0
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell is_macro] || [string match *gcp* [get_property $cell ref_name]]} continue
    incr flops
    set flop_area [expr {$flop_area + [get_property $cell area]}]
}

# inferred gates get their test enable tied low; the scan step must move it to the scan enable
# inside kept units the enable reaches the gates through port nets and buffers, so there it is not checked
set untied_gates {}
foreach cell [get_cells -quiet -filter "ref_name == $clock_gate_cell" *] {
    set pin [get_pins -of_objects $cell -filter "name == SCE"]
    if {[get_name [get_nets -of_objects $pin]] ne $::env(SYNTH_TEST_ENABLE)} {
        lappend untied_gates [get_name $cell]
    }
}
set untied_count [llength $untied_gates]
if {$::env(SYNTH_UNIT_NAMES)} {
    set untied_count unchecked
} elseif {$untied_count} {
    puts "Warning: $untied_count clock gates have SCE off $::env(SYNTH_TEST_ENABLE), such as [lindex $untied_gates 0]"
}

set handle [open $out_dir/summary.txt w]
foreach {label value} [list \
        "cells" $cells \
        "cells without buffers and inverters" [expr {$cells - $buffers - $inverters}] \
        "buffers" $buffers \
        "inverters" $inverters \
        "tie cells" $ties \
        "clock gates" $clock_gates \
        "clock gates with SCE off the scan enable" $untied_count \
        "flops" $flops \
        "macros" $macros] {
    puts $handle [format "%-40s %10s" $label $value]
}
foreach {label value} [list \
        "standard cell area (um2)" [expr {$area - $macro_area}] \
        "flop area (um2)" $flop_area \
        "macro area (um2)" $macro_area \
        "total area (um2)" $area] {
    puts $handle [format "%-40s %10.1f" $label $value]
}
puts $handle ""
foreach master [lsort [dict keys $counts]] {
    puts $handle [format "%-40s %10d" $master [dict get $counts $master]]
}
close $handle
