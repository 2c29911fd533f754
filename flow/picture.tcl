source flow/kit.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $build/$::env(FLOW_STAGE).def
save_image -width 900 $build/$::env(FLOW_STAGE).png
