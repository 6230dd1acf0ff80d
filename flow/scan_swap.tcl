source [file join [file dirname [info script]] settings.tcl]
set stage_input 1_floorplan.odb
source $flow_dir/setup.tcl

set block [ord::get_db_block]

# Each flop is rebuilt as its scan twin under the same name, because the
# database swaps masters only between cells with the same pins. SCD and SCE
# stay open here and are wired by the stitching after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_inst
  }
  foreach {pin net} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  incr swapped
}
puts "scan swap: $swapped flops"

write_db $pnr_dir/2_scan_swap.odb
