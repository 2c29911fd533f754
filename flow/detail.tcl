source flow/kit.tcl
read_db $build/5_global.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports

# SCAN CLOCK BUFFERS
# The functional SDC holds the scan clocks at 0, so buffer_ports passes them by. Each gets an
# input buffer at its pin, ahead of the clock muxes that it feeds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  set bterm [$block findBTerm $port]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set box [$bterm getBBox]
  set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu - 80.0}]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location $location \
    -buffer_name ${port}_input -net_name ${port}_input
}

repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
check_power_grid -net VDD -dont_require_terminals -error_file $build/6_place_VDD.rpt
check_power_grid -net VSS -dont_require_terminals -error_file $build/6_place_VSS.rpt

# SETUP REPAIR
# Ideal clocks until the tree is built, so this aims only at what the logic and wires cost. Sizing
# and buffering only, with no pin swaps or rebuilt logic, keep the netlist close to synthesis, so
# its proof against the RTL takes minutes and not hours.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose

# CONGESTION
# A first global route shows where the channels between macros run short of tracks.
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment {0.65 0.5 0.15 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build/6_place_congestion.rpt

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} > $build/6_place_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build/6_place_ends.rpt
report_checks -path_delay min -group_path_count 10 > $build/6_place_hold.rpt
report_worst_slack -max > $build/6_place_wns.rpt
report_tns > $build/6_place_tns.rpt
report_design_area > $build/6_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_place_limits.rpt

stage_hook detail

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v
