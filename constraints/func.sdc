# CLOCKS
set core_period 8.333
set ring_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode: the clock muxes pass core_clk and ring_clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# The tester's scan clocks are held low outside test, so they time nothing here.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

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
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Ingress lanes
set ingress_inputs [get_ports {ingress*_tdata[*] ingress*_tuser[*] ingress*_tlast ingress*_tvalid}]
set_input_delay {*}$core -max 3.8 $ingress_inputs
set_input_delay {*}$core -min 0.0 $ingress_inputs
set_output_delay {*}$core -max 3.8 [get_ports ingress*_tready]
set_output_delay {*}$core -min 0.0 [get_ports ingress*_tready]

# Egress lanes
set egress_outputs [get_ports {egress*_tdata[*] egress*_tdest[*] egress*_tlast egress*_tvalid}]
set_output_delay {*}$core -max 5.4 $egress_outputs
set_output_delay {*}$core -min 0.0 $egress_outputs
set_input_delay {*}$core -max 5.4 [get_ports egress*_tready]
set_input_delay {*}$core -min 0.0 [get_ports egress*_tready]

# Session port
set session_inputs [get_ports {session_command[*] session_command_valid session_status_ready}]
set session_outputs [get_ports {session_command_ready session_status[*] session_status_valid}]
set_input_delay {*}$core -max 3.3 $session_inputs
set_input_delay {*}$core -min 0.0 $session_inputs
set_output_delay {*}$core -max 3.3 $session_outputs
set_output_delay {*}$core -min 0.0 $session_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Test pins
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {test_mode scan_en}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en}]

# Scan ports are timed against the clock of the register at their end of the chain, which the stitch
# picks by location, so the clock is looked up in the netlist. Unstitched ports drive nothing and get none.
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

set edges [dict create core_clk $core ring_clk $ring]
set budgets [dict create core_clk [expr {0.4 * $core_period}] ring_clk [expr {0.4 * $ring_period}]]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set add {}
  foreach clock [port_register_clocks $port] {
    set budget [dict get $budgets $clock]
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

# RESETS
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
# The raw core reset asserts asynchronously and reaches only its synchronizer, so it is bounded by one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -comment "core reset to its synchronizer"
# The raw core reset has no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n] -comment "core reset without hold"
# The raw ring reset asserts asynchronously and reaches only its synchronizer, so it is bounded by one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -comment "ring reset to its synchronizer"
# The raw ring reset has no hold relation to any clock.
set_false_path -hold -from [get_ports ring_rst_n] -comment "ring reset without hold"

# RING AND CORE CROSSING
# Ring and core clocks are asynchronous, and register accesses cross as a request/acknowledge handshake through
# two-flop synchronizers. Data held for the handshake must settle within one core period, which keeps it stable
# before the synchronized request is seen two or more core edges later.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] -comment "ring to core handshake bound"
# The acknowledge and read data back to the ring are bounded the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] -comment "core to ring handshake bound"
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] -comment "ring to core without hold"
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] -comment "core to ring without hold"
