source flow/kit.tcl
read_db $build/9_eco.odb
define_mode_scenes
source $platform/setRC.tcl

# FINAL LAYOUT
write_db $build/10_final.odb
write_def $build/10_final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/10_final.v

# PARASITICS
# The kit's extraction rules hold one RC model, its nominal corner, so one file is written.
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics
write_spef $build/10_final_nom.spef

# CONSTRAINTS AS TIMED
# Each mode as the final layout resolves it, with the port budgets on the tree's mean arrival.
foreach mode {func shift capture} {
  set_mode $mode
  write_sdc $build/10_final_$mode.sdc
}
set_mode func

# REPORTS
extract_parasitics -for_timing
report_scenes $build/10_final_scenes.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build/10_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/10_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/10_final_limits.rpt
report_clock_latency > $build/10_final_latency.rpt
report_design_area > $build/10_final_area.rpt

stage_hook finish
