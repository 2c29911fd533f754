source flow/kit.tcl
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.48
set row_height 3.78

# Macros of one master whose names fit a pattern, in the order of their names.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {![llength $found]} {
    error "macros: no $master named $pattern"
  }
  return [lsort -dictionary $found]
}

# Places a macro with its lower left corner on the site and row grid of the core.
proc put_macro {name x y orient} {
  set x [expr {$::core_x + round(($x - $::core_x) / $::site_width) * $::site_width}]
  set y [expr {$::core_y + round(($y - $::core_y) / $::row_height) * $::row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Every macro pin is on its bottom edge: R0 faces the pins south, MX faces them north.
set edge_margin [expr {0.05 * $core_height}]
set row_channel 80.0
set back_gap 40.0

# LOOKUP, WEST OF CENTRE
# Two facing pairs of PID maps, each pair with its row channel of capture flops and matches.
# The state and counter macros face the lookup control between the pairs.
set pid_maps [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *u_pid_map_*]
set state_ram [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist *u_state_ram*]
set counter_ram [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist *u_counter_ram*]
lassign [macro_size [lindex $pid_maps 0]] map_width map_height
lassign [macro_size $state_ram] state_width state_height
lassign [macro_size $counter_ram] counter_width counter_height

set lookup_x [expr {$core_x + 0.10 * $core_width}]
set map0_y [expr {$core_y + $edge_margin}]
set map1_y [expr {$map0_y + $map_height + $row_channel}]
set map3_y [expr {$core_y + $core_height - $edge_margin - $map_height}]
set map2_y [expr {$map3_y - $row_channel - $map_height}]
put_macro [lindex $pid_maps 0] $lookup_x $map0_y MX
put_macro [lindex $pid_maps 1] $lookup_x $map1_y R0
put_macro [lindex $pid_maps 2] $lookup_x $map2_y MX
put_macro [lindex $pid_maps 3] $lookup_x $map3_y R0
put_macro $counter_ram [expr {$lookup_x + ($map_width - $counter_width) / 2}] \
  [expr {$map1_y + $map_height + $back_gap}] MX
put_macro $state_ram $lookup_x [expr {$map2_y - $back_gap - $state_height}] R0

# EGRESS BUFFERS AND PROGRAM LIST, EAST
# Two facing pairs of buffers with their read capture channels, set back from the east edge
# by the channel of the crossbar, output FIFOs and egress pins. The program list faces south
# into the channel above buffer 1, towards the session controller and the egress lanes.
set buffers [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist *u_egress_buffer*]
set program_list [find_macros RM_IHPSG13_1P_512x64_c2_bm_bist *u_program_list*]
lassign [macro_size [lindex $buffers 0]] buffer_width buffer_height
lassign [macro_size $program_list] list_width list_height

set egress_channel [expr {0.09 * $core_width}]
set buffer_x [expr {$core_x + $core_width - $egress_channel - $buffer_width}]
set buffer0_y [expr {$core_y + $edge_margin}]
set buffer1_y [expr {$buffer0_y + $buffer_height + $row_channel}]
set buffer3_y [expr {$core_y + $core_height - $edge_margin - $buffer_height}]
set buffer2_y [expr {$buffer3_y - $row_channel - $buffer_height}]
put_macro [lindex $buffers 0] $buffer_x $buffer0_y MX
put_macro [lindex $buffers 1] $buffer_x $buffer1_y R0
put_macro [lindex $buffers 2] $buffer_x $buffer2_y MX
put_macro [lindex $buffers 3] $buffer_x $buffer3_y R0
put_macro $program_list [expr {$buffer_x + $buffer_width - $list_width}] \
  [expr {$buffer2_y - $back_gap - $list_height}] R0

# MACRO CHECK
# Every macro lies in the core on the manufacturing grid, pins facing north or south, apart from the others.
set grid [expr {int(round(0.005 * $dbu))}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macros: $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macros: $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macros: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    error "macros: $name has orientation [$inst getOrient]"
  }
  foreach {other left bottom right top} $boxes {
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      error "macros: $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# HALOS
# Rows stop 10 um from every macro, which keeps its pins reachable and cells off its edge.
cut_rows -halo_width_x 10 -halo_width_y 10

# CLOCK MUXES
# The five clock roots sit side by side at the die centre, fixed on the row there.
set centre_x [expr {$core_x + $core_width / 2}]
set centre_y [expr {$core_y + $core_height / 2}]
set clock_muxes [lsort -dictionary [lmap inst [$block getInsts] {
  if {![regexp {^u_(core|ring)_clock_mux(_[0-3])?[./]u_mux$} [$inst getName]]} continue
  $inst getName
}]]
if {![llength $clock_muxes]} {
  error "macros: no clock mux found"
}
puts "macros: [llength $clock_muxes] clock muxes at the centre: [join $clock_muxes {, }]"
set centre_row NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $centre_x * $dbu && [$box xMax] > $centre_x * $dbu \
      && [$box yMin] <= $centre_y * $dbu && [$box yMax] > $centre_y * $dbu} {
    set centre_row $row
  }
}
set x [expr {$core_x + round(($centre_x - $core_x) / $site_width) * $site_width}]
foreach name $clock_muxes {
  set inst [$block findInst $name]
  $inst setOrient [$centre_row getOrient]
  $inst setLocation [expr {round($x * $dbu)}] [[$centre_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set x [expr {$x + 12.0}]
}

write_db $build/2_macros.odb
write_def $build/2_macros.def
