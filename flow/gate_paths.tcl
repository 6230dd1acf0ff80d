source [file join [file dirname [info script]] settings.tcl]
set stage_input 6_2_detail_route.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
read_spef $pnr_dir/$design.spef

# worst setup path into the slot select of the sample buffer and into the
# enable of every explicit clock gate, at the slow corner
set out [open $pnr_dir/reports/gate_paths.txt w]
set prefix [expr {$design eq "fdpch480" ? "u_fdpch." : ""}]
set select [get_pins -quiet "${prefix}u_sample_buffer.half*/D"]
set path [lindex [find_timing_paths -to $select -corner slow -path_delay max] 0]
puts $out [format "%-60s %8.3f ns" "slot select (${prefix}u_sample_buffer.half)" [get_property $path slack]]
set gates {}
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  lappend gates [get_full_name $gate]
}
foreach cell [lsort $gates] {
  if {![string match "*.u_cell" $cell] || [string match "*clockgate*" $cell]} {
    continue
  }
  set path [lindex [find_timing_paths -to [get_pins $cell/GATE] -corner slow -path_delay max] 0]
  if {$path eq ""} {
    puts $out [format "%-60s %8s" $cell "untimed"]
    continue
  }
  puts $out [format "%-60s %8.3f ns" $cell [get_property $path slack]]
}
close $out
