source flow/kit.tcl
source flow/hold.tcl
read_db $build/7_cts.odb
define_mode_scenes
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# GLOBAL ROUTE
# Metal2 and Metal3 carry the pin access of every cell, so they keep most of their tracks in
# reserve; above them only the usual share is held back.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment {0.65 0.5 0.15 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/8_route_congestion.rpt
estimate_parasitics -global_routing
report_scenes $build/8_route_global_scenes.rpt

# REPAIR ON GLOBAL ROUTES
mark_cells
repair_design
name_new_cells grt_drc_
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
name_new_cells grt_setup_
repair_hold 0.1
name_new_cells grt_hold_
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/8_route_congestion.rpt
estimate_parasitics -global_routing
report_scenes $build/8_route_repaired_scenes.rpt

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
write_db $build/8_route_global.odb

# JUDGEMENT AT GLOBAL ROUTE
# Detailed routing takes most of an hour here, so it starts only from a global route without
# overflow and with setup and hold in every scene no worse than 0.2 ns short.
foreach scene [sta::scenes] {
  foreach side {max min} {
    set slack [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
    if {$slack < -0.2} {
      error "route: [$scene name] misses [dict get {max setup min hold} $side] by [format %.3f [expr {-$slack}]] ns at global route"
    }
  }
}

# DETAILED ROUTE
# Creating the stop file ends a route that does not converge, with its violations left.
set_thread_count $::env(FLOW_ROUTE_THREADS)
stage_hook router
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -output_drc $build/8_route_drc.rpt -droute_stop_file $build/8_route.stop -verbose 1

# FILL
# Plain fill cells only, since the decap cells break Metal1 spacing (M1.b).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# The router's patches are dropped by extraction, so the layout is written first.
write_db $build/8_route.odb
write_def $build/8_route.def

# REPORTS
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_scenes $build/8_route_scenes.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build/8_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/8_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/8_route_limits.rpt
report_design_area > $build/8_route_area.rpt

stage_hook route
