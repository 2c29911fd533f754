source flow/kit.tcl
read_db $build/3_pins.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails feed up to TopMetal1 straps through narrow via stacks, which leave most
# Metal2 to Metal4 tracks under a strap free for signals. Metal5 stripes over the core would run
# beside the rails and never cross them, so Metal5 carries supply only over the macros.
set strap_width 10.0
set strap_pitch 60.0
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4

# MACRO GRID
# Metal5 stripes cross the macros' upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!) and meet the TopMetal1 straps.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# EDGE BUSES
# Each rail has a TopMetal1 bus along the north and south edges: VDD outside, VSS inside.
# VSS straps run on into the inner bus. VDD straps stop short of it, pass under it on a Metal5
# bridge and come up again into the outer bus.
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set top_via1 [$tech findLayer TopVia1]

proc um {value} { expr {int(round($value * $::dbu / 5.0)) * 5} }

# A TopVia1 array over a Metal5 and TopMetal1 overlap of the given size, made once for each size.
proc bridge_via {width height} {
  set name "bridge_via_${width}_${height}"
  set via [$::block findVia $name]
  if {$via ne "NULL"} { return $via }
  set cut 420
  set space 420
  set columns [expr {($width - 2 * 420 + $space) / ($cut + $space)}]
  set rows [expr {($height - 2 * 420 + $space) / ($cut + $space)}]
  set via [odb::dbVia_create $::block $name]
  set params [$via getViaParams]
  $params setCutLayer $::top_via1
  $params setBottomLayer $::metal5
  $params setTopLayer $::top_metal1
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setXBottomEnclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
  $params setYBottomEnclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  $params setXTopEnclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
  $params setYTopEnclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  $via setViaParams $params
  return $via
}

set die_top [$die yMax]
set die_right [$die xMax]
set core_top [$core yMax]
set core_bottom [$core yMin]
set bus_width [um 20.0]
set outer_edge [um 5.0]
set inner_edge [um 37.0]
set stub [um 8.0]
set outer_landing [um 10.0]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set edge [expr {$net_name eq "VDD" ? $outer_edge : $inner_edge}]
  set x0 [$core xMin]
  set x1 [$core xMax]
  odb::dbSBox_create $wire $top_metal1 $x0 $edge $x1 [expr {$edge + $bus_width}] STRIPE
  odb::dbSBox_create $wire $top_metal1 $x0 [expr {$die_top - $edge - $bus_width}] $x1 [expr {$die_top - $edge}] STRIPE

  # Straps of this net that the grid left on the core's edges
  set straps {}
  foreach existing [$net getSWires] {
    foreach box [$existing getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal1} continue
      if {[$box yMax] - [$box yMin] > 0.9 * ($core_top - $core_bottom)} {
        lappend straps [list $box [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }

  # The supply-drop solver splits a TopMetal1 bus along the end of a strap piece that stops
  # inside it, and joins the two halves at one node only. A strap that ended on the bus's centre
  # line left the outer half of the bus, and any tap on it, fed through that node. Each strap is
  # therefore redrawn as one rectangle with its end pieces, and every piece that meets a bus
  # spans the whole bus.
  foreach strap $straps {
    lassign $strap box left right bottom top
    set width [expr {$right - $left}]
    odb::dbSBox_destroy $box
    if {$net_name eq "VSS"} {
      odb::dbSBox_create $wire $top_metal1 $left $inner_edge $right [expr {$die_top - $inner_edge}] STRIPE
      continue
    }
    odb::dbSBox_create $wire $top_metal1 $left [expr {$bottom - $stub}] $right [expr {$top + $stub}] STRIPE
    set via [bridge_via $width $stub]
    set landing_via [bridge_via $width $outer_landing]
    foreach side {south north} {
      if {$side eq "south"} {
        set stub_low [expr {$bottom - $stub}]
        set stub_high $bottom
        set landing_low [expr {$inner_edge - $outer_landing - [um 2.0]}]
        set landing_high [expr {$inner_edge - [um 2.0]}]
        odb::dbSBox_create $wire $metal5 $left $landing_low $right $stub_high STRIPE
        odb::dbSBox_create $wire $top_metal1 $left $outer_edge $right $landing_high STRIPE
      } else {
        set stub_low $top
        set stub_high [expr {$top + $stub}]
        set landing_low [expr {$die_top - $inner_edge + [um 2.0]}]
        set landing_high [expr {$landing_low + $outer_landing}]
        odb::dbSBox_create $wire $metal5 $left $stub_low $right $landing_high STRIPE
        odb::dbSBox_create $wire $top_metal1 $left $landing_low $right [expr {$die_top - $outer_edge}] STRIPE
      }
      set centre_x [expr {($left + $right) / 2}]
      odb::dbSBox_create $wire $via $centre_x [expr {($stub_low + $stub_high) / 2}] STRIPE
      odb::dbSBox_create $wire $landing_via $centre_x [expr {($landing_low + $landing_high) / 2}] STRIPE
    }
  }
}

# SUPPLY TAPS
# The chip's TopMetal2 straps feed each rail at three points on each edge bus, at a sixth, a half
# and five sixths of the die width, VSS one strap pitch east of VDD.
set taps [open $build/supply_taps.txt w]
foreach net_name {VDD VSS} {
  set shift [expr {$net_name eq "VDD" ? 0.0 : $strap_pitch}]
  set edge [expr {$net_name eq "VDD" ? 5.0 : 37.0}]
  foreach share {0.1666667 0.5 0.8333333} {
    set x [expr {$share * [$die xMax] / $dbu + $shift}]
    foreach y [list [expr {$edge + 10.0}] [expr {[$die yMax] / $dbu - $edge - 10.0}]] {
      puts $taps [format "%s TopMetal1 %.2f %.2f" $net_name $x $y]
    }
  }
}
close $taps

write_db $build/4_grid.odb
write_def $build/4_grid.def

check_power_grid -net VDD -floorplanning -dont_require_terminals -error_file $build/4_grid_VDD.rpt
check_power_grid -net VSS -floorplanning -dont_require_terminals -error_file $build/4_grid_VSS.rpt
