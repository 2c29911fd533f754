source flow/kit.tcl
read_db $build/2_macros.odb
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Bits of one port in index order, for a group that keeps lane order.
proc port_bits {pattern} {
  set bits [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  return $bits
}

# INGRESS, WEST
# Lane 0 is at the south, lane 3 at the north, each in its own quarter of the edge in port order.
set quarter [expr {$die_height / 4}]
foreach lane {0 1 2 3} {
  set names [concat [port_bits ingress${lane}_tdata*] [port_bits ingress${lane}_tuser*] \
    ingress${lane}_tlast ingress${lane}_tvalid ingress${lane}_tready]
  set low [expr {$lane * $quarter + 60}]
  set high [expr {($lane + 1) * $quarter - 60}]
  set_io_pin_constraint -pin_names $names -region left:$low-$high
  set_io_pin_constraint -pin_names $names -group -order
}

# EGRESS, EAST
foreach lane {0 1 2 3} {
  set names [concat [port_bits egress${lane}_tdata*] [port_bits egress${lane}_tdest*] \
    egress${lane}_tlast egress${lane}_tvalid egress${lane}_tready]
  set low [expr {$lane * $quarter + 60}]
  set high [expr {($lane + 1) * $quarter - 60}]
  set_io_pin_constraint -pin_names $names -region right:$low-$high
  set_io_pin_constraint -pin_names $names -group -order
}

# SOUTH
# Core clock and reset at the centre under the clock muxes, the session port west of them, the ring east.
set session [concat [port_bits session_command*] [port_bits session_status*]]
set_io_pin_constraint -pin_names $session -region bottom:[expr {0.34 * $die_width}]-[expr {0.48 * $die_width}]
set_io_pin_constraint -pin_names $session -group -order
set core_pins {core_clk core_rst_n}
set_io_pin_constraint -pin_names $core_pins -region bottom:[expr {0.49 * $die_width}]-[expr {0.51 * $die_width}]
set_io_pin_constraint -pin_names $core_pins -group -order
set ring [concat ring_clk ring_rst_n [port_bits ring_in_*] [port_bits ring_out_*]]
set_io_pin_constraint -pin_names $ring -region bottom:[expr {0.52 * $die_width}]-[expr {0.60 * $die_width}]
set_io_pin_constraint -pin_names $ring -group -order

# TEST, NORTH
# Scan clocks at the centre over the clock muxes, chain ports on either side.
set scan_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3 test_mode scan_en}
set_io_pin_constraint -pin_names $scan_clocks -region top:[expr {0.48 * $die_width}]-[expr {0.52 * $die_width}]
set_io_pin_constraint -pin_names $scan_clocks -group -order
set scan_inputs [port_bits scan_in*]
set_io_pin_constraint -pin_names $scan_inputs -region top:[expr {0.30 * $die_width}]-[expr {0.46 * $die_width}]
set_io_pin_constraint -pin_names $scan_inputs -group -order
set scan_outputs [port_bits scan_out*]
set_io_pin_constraint -pin_names $scan_outputs -region top:[expr {0.54 * $die_width}]-[expr {0.70 * $die_width}]
set_io_pin_constraint -pin_names $scan_outputs -group -order

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 40 -min_distance 2 -min_distance_in_tracks

write_db $build/3_pins.odb
write_def $build/3_pins.def
