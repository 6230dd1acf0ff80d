# worst path of every endpoint, by mode and corner, for scripts/path_groups.py
# Reads a stage database with the parasitics of its stage (the SPEF of the
# routed layout at the final stage) and writes one line an endpoint to
# reports/NAME_paths_MODE.tsv. The mode's SDC and clk_core period come from
# SDC_FILE and CLK_CORE_PERIOD.
source [file join [file dirname [info script]] settings.tcl]
set stage_input [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "6_2_detail_route.odb"}]
set ::clock_tree_built [expr {![string match 4_* $stage_input]}]
source $flow_dir/setup.tcl
set mode $::env(PATH_MODE)

# parasitics of the stage
if {[info exists ::env(PATH_SPEF)]} {
  read_spef $::env(PATH_SPEF)
} elseif {[string match 6_* $stage_input]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# constraints again once the tree exists, so that port budgets count from it,
# and before it the macro clock advance as ideal latency, as in placement
if {$::clock_tree_built} {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency [expr {-$macro_clock_advance}] [lmap iterm [macro_clock_iterms] {iterm_pin $iterm}]
}

proc clock_name {clock} {
  expr {$clock eq "NULL" ? "-" : [get_name $clock]}
}

set table $pnr_dir/reports/$::env(PATH_NAME)_paths_$mode.tsv
set out [open $table w]
puts $out "mode\tcheck\tcorner\tslack_ns\tstart\tend\tstart_clock\tend_clock\trole"
foreach {check corner} {setup slow setup fast hold slow hold fast} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
      -corner $corner] {
    puts $out [join [list $mode $check $corner [format %.4f [expr {[$path_end slack] * 1e9}]] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] \
      [clock_name [$path_end source_clk]] [clock_name [$path_end target_clk]] [$path_end check_role]] "\t"]
  }
}
close $out
puts "wrote $table"
