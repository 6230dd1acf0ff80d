source [file join [file dirname [info script]] settings.tcl]
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set stage_input 6_2_detail_route.odb
set ::clock_tree_built 1

# one corner in each timing session
# With several corners loaded, the model of the fast corner takes the
# clock-to-output of the slow one, which would hide hold misses above.
if {$view ne "abstract"} {
  set corner_libs [dict filter $corner_libs key $view]
  if {[dict size $corner_libs] != 1} {
    error "views.tcl: VIEW must be abstract or one corner, not $view"
  }
}
source $flow_dir/setup.tcl

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_WORK)/$design.abstract.lef
  write_verilog -remove_cells $fill_cells $views_dir/$design.v
  exit
}

# parasitics, extracted in the functional session of each corner
set spef $views_dir/${design}_$view.spef
if {$::env(VIEW_MODE) eq "func"} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

# timing model of the mode
set model $::env(VIEW_MODEL)
set_propagated_clock [all_clocks]
write_timing_model -corner $view -library_name $model $views_dir/$model.lib
