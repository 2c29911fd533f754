source flow/kit.tcl
stage_hook views
read_db $build/10_final.odb
source $platform/setRC.tcl
set views $::env(FLOW_VIEWS)

# CONSTRAINTS
# The functional mode, without the driving cells of the slow library, which would count into
# every arc of the view.
set ::clock_tree_built 1
set sdc_file $views/func_$corner.sdc
set in [open constraints/func.sdc]
set out [open $sdc_file w]
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $out $line
  }
}
close $in
close $out
read_sdc $sdc_file

# TIMING VIEW
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
set view_name $::env(FLOW_VIEW_NAME)
write_timing_model -library_name ${view_name}_$corner -cell_name $view_name $views/${view_name}_$corner.lib

