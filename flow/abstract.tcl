source flow/kit.tcl
foreach lef $lef_files {
  read_lef $lef
}
read_def $build/10_final.def
write_abstract_lef -bloat_occupied_layers $::env(FLOW_VIEWS)/layout.lef
