set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [glob $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_*x64_c2_bm_bist.lef] {
  read_lef $lef
}
read_def $::env(DEF)

set layers [expr {[info exists ::env(LAYERS)] ? $::env(LAYERS) : false}]
save_image -width $::env(WIDTH) \
  -display_option [list Layers/* $layers] \
  -display_option {Instances/* true} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Tracks/* false} \
  $::env(PNG)
