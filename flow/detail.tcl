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

mark_cells
repair_design
name_new_cells drc_

# TIE SHARING
# The design repair gives every constant pin a tie cell of its own, and 2,300 of them sit on the
# SRAMs' data, mask and test inputs. Neighbouring pins of one macro with the same constant share a
# tie again, up to eight pins within 40 um along the edge, and the shared nets are kept whole, since
# later repairs would split them once more. Enables, clocks and delay pins keep their own ties.
set shared_pins {A_DIN A_BM A_ADDR A_BIST_DIN A_BIST_BM A_BIST_ADDR B_DIN B_BM B_ADDR B_BIST_DIN B_BIST_BM B_BIST_ADDR}
set tie_groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [$net getITerms]
  if {[llength $loads] != 2} continue
  set load [lindex [lsearch -all -inline -not -exact $loads [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]] 0]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} continue
  regsub {\[[0-9]+\]$} [[$load getMTerm] getName] {} bus
  if {$bus ni $shared_pins} continue
  dict lappend tie_groups [list [$macro getName] $master] [list [[$load getBBox] xCenter] $inst $load]
}
set ties_before 0
set ties_after 0
dict for {key members} $tie_groups {
  set members [lsort -integer -index 0 $members]
  incr ties_before [llength $members]
  set cluster {}
  foreach member [concat $members [list {}]] {
    if {[llength $cluster] && ([llength $member] == 0 || [llength $cluster] == 8 \
        || [lindex $member 0] - [lindex $cluster 0 0] > 40 * $dbu)} {
      set keep [lindex $cluster [expr {[llength $cluster] / 2}]]
      set keep_net [[lindex $keep 2] getNet]
      foreach other $cluster {
        if {$other eq $keep} continue
        lassign $other x tie load
        set old [$load getNet]
        $load disconnect
        $load connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
      set_dont_touch [get_nets [$keep_net getName]]
      incr ties_after
      set cluster {}
    }
    if {[llength $member]} {
      lappend cluster $member
    }
  }
}
puts "ties: $ties_before macro pins share $ties_after tie cells"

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
name_new_cells setup_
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
