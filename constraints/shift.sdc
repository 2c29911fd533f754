# CLOCKS
set scan_period 50.0

# Each stagger group shifts 6 ns after the one before, to cap the tester supply current.
foreach group {0 1 2 3} {
  set rise [expr {6.0 * $group}]
  set waveform [list $rise [expr {$rise + $scan_period / 2}]]
  create_clock -name scan_clk$group -period $scan_period -waveform $waveform [get_ports scan_clk$group]
}

set_clock_uncertainty -setup [expr {0.03 * $scan_period}] [get_clocks scan_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Test mode: the clock muxes pass the scan clocks and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The functional clocks are stopped while the tester drives the scan clocks.
set_case_analysis 0 [get_ports {core_clk ring_clk}]
# Shift: every scan flop takes its scan input, every clock gate is open and the macros are held idle.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the core reset released while it shifts.
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds the ring reset released while it shifts.
set_case_analysis 1 [get_ports ring_rst_n]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# The tester times each port against the scan clock of the register behind it. Chains are stitched by
# location, so that clock is looked up in the netlist. Unstitched scan ports drive nothing and get none.
proc port_register_clocks {port} {
  if {[get_property $port direction] eq "input"} {
    set cells [get_cells -quiet -of_objects [get_fanout -from $port -endpoints_only -flat]]
  } else {
    set cells [get_cells -quiet -of_objects [get_fanin -to $port -startpoints_only -flat]]
  }
  set clocks {}
  foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
  }
  return [lsort -unique $clocks]
}

set tester_skips {core_clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3 core_rst_n ring_rst_n}

# A port whose register is not found, such as one that reaches only a reset, is timed on scan_clk0.
set edges {}
foreach clock {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  dict set edges $clock [at_mean_arrival $clock]
}
set budget [expr {0.4 * $scan_period}]
foreach port [get_ports * -filter "direction != inout"] {
  if {[get_name $port] in $tester_skips} continue
  set clocks [port_register_clocks $port]
  if {![llength $clocks]} {
    set clocks scan_clk0
  }
  set add {}
  foreach clock $clocks {
    set edge [dict get $edges $clock]
    if {[get_property $port direction] eq "input"} {
      set_input_delay {*}$edge -max $budget {*}$add $port
      set_input_delay {*}$edge -min 0.0 -add_delay $port
    } else {
      set_output_delay {*}$edge -max $budget {*}$add $port
      set_output_delay {*}$edge -min 0.0 -add_delay $port
    }
    set add -add_delay
  }
}

# FUNCTIONAL PATHS BETWEEN STAGGER GROUPS
# While scan_en is high every scan flop loads its scan input and every clock gate is held open by
# its test input, so nothing that reaches a D pin or a gate's enable from another stagger group is
# used. Only the next group's edge, 6 ns later, is too close for the functional logic, so those
# three pairs keep a bound of one shift period instead of the stagger, and lose their hold check.
# Every other pair has 12 ns or more and is timed as it stands, as are scan inputs and lockup
# latches. The sign-off holds every path between clocks to a bound.
set functional_pins_of {}
foreach flop [get_cells -filter "ref_name =~ sg13g2_sdfrbp*"] {
  set clock [get_property [get_pins -of_objects $flop -filter "lib_pin_name == CLK"] clocks]
  dict lappend functional_pins_of [get_name $clock] [get_pins -of_objects $flop -filter "lib_pin_name == D"]
}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  set clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]
  dict lappend functional_pins_of [get_name $clock] [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
}
# Group 0 into group 1: neither D nor an enable is used in shift, so the path is bounded by the shift period only.
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk0] -to [dict get $functional_pins_of scan_clk1] -comment "shift bound, group 0 into group 1"
# Group 0 into group 1: neither D nor an enable is used in shift, so there is no hold check.
set_false_path -hold -from [get_clocks scan_clk0] -to [dict get $functional_pins_of scan_clk1] -comment "shift hold, group 0 into group 1"
# Group 1 into group 2: neither D nor an enable is used in shift, so the path is bounded by the shift period only.
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk1] -to [dict get $functional_pins_of scan_clk2] -comment "shift bound, group 1 into group 2"
# Group 1 into group 2: neither D nor an enable is used in shift, so there is no hold check.
set_false_path -hold -from [get_clocks scan_clk1] -to [dict get $functional_pins_of scan_clk2] -comment "shift hold, group 1 into group 2"
# Group 2 into group 3: neither D nor an enable is used in shift, so the path is bounded by the shift period only.
set_max_delay $scan_period -ignore_clock_latency -from [get_clocks scan_clk2] -to [dict get $functional_pins_of scan_clk3] -comment "shift bound, group 2 into group 3"
# Group 2 into group 3: neither D nor an enable is used in shift, so there is no hold check.
set_false_path -hold -from [get_clocks scan_clk2] -to [dict get $functional_pins_of scan_clk3] -comment "shift hold, group 2 into group 3"
