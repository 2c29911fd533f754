source flow/kit.tcl
read_db $build/8_route.odb
define_mode_scenes
source $platform/setRC.tcl
set_dont_use $flow_dont_use
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_scenes $build/9_eco_before.rpt

# MISSES
# A scene that misses setup or hold, or a limit that is broken, starts a round of repair.
set misses {}
foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0.0} {
      lappend misses "[$scene name] [dict get {max setup min hold} $side]"
    }
  }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {VIOLATED} $limits]} {
  lappend misses limits
}
puts "eco: [expr {[llength $misses] ? [join $misses {, }] : {nothing to repair}}]"

# REPAIR ROUND
# Fill comes out so that new cells find room; the nets whose pins changed or moved lose their
# wires and are routed again, and the rest keeps its routes.
if {[llength $misses]} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning
  repair_timing -hold -hold_margin 0.05 -skip_pin_swap -skip_gate_cloning
  detailed_placement
  global_route -end_incremental
  set_thread_count $::env(FLOW_ROUTE_THREADS)
  stage_hook router
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/9_eco_drc.rpt -droute_stop_file $build/9_eco.stop -verbose 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}

write_db $build/9_eco.odb
write_def $build/9_eco.def

# REPORTS
extract_parasitics -for_timing
report_scenes $build/9_eco_scenes.rpt

stage_hook eco
