source flow/kit.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design sdvmux
read_sdc constraints/func.sdc

# CORE SIZE
# Before a build's outline is frozen: macros plus the cells with the growth that sdvmux's cells
# showed from synthesis to the routed layout of closure-5 (1,390,884 to 1,832,698 um2, 1.32
# times), at 51.75% utilization of the core, the middle of the band 51.5% to 52.0%.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area + 1.32 * $cell_area) / 0.5175}]

# The north and south margins hold the two TopMetal1 supply buses, the east and west ones only pins.
# Margins are whole sites and rows, so the core sits on the cell grid with the die at the origin.
set site_width 0.48
set row_height 3.78
set side_margin [expr {42 * $site_width}]
set bus_margin [expr {19 * $row_height}]

# The die is 3:2, so its height solves (1.5 h - 2 side) (h - 2 bus) = core area.
set b [expr {1.5 * 2 * $bus_margin + 2 * $side_margin}]
set c [expr {4 * $side_margin * $bus_margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 6.0 * $c)) / 3.0}]
set rows [expr {int(ceil(($die_height - 2 * $bus_margin) / $row_height))}]
set sites [expr {int(ceil((1.5 * $die_height - 2 * $side_margin) / $site_width))}]

# FROZEN OUTLINE
# Once frozen, a build's outline comes from a routed layout of that build (FLOW_OUTLINE, the
# build's flow/outline_NAME.tcl), not from synthesis.
if {[info exists ::env(FLOW_OUTLINE)] && [file exists $::env(FLOW_OUTLINE)]} {
  puts "floorplan: frozen outline $::env(FLOW_OUTLINE)"
  source $::env(FLOW_OUTLINE)
  set rows $outline_rows
  set sites $outline_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $bus_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

# OUTLINE
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $bus_margin [expr {$side_margin + $core_width}] [expr {$bus_margin + $core_height}]]

# TRACKS
# Signal tracks on the cell grid (0.48 um across, 0.42 um up) on Metal1 to Metal5.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
