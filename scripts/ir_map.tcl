set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(IR_OUT)
set mode $::env(IR_MODE)
set supply $::env(IR_SUPPLY)
set scale $::env(IR_SCALE)
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

# LAYOUT AND LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)

# WIRE PARASITICS
# The platform's RC settings are not read, because the supply solver then takes the grid's
# resistance from them as well (Metal1 at ten times and the vias at a tenth of the technology's
# values), even after the database's values are put back. The wires take the layout's extraction
# where one is given, else an estimate from the technology's values.
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  puts "IR WIRES from $::env(IR_SPEF)"
} else {
  estimate_parasitics -placement
  puts "IR WIRES estimated from the placement"
}

# SUPPLY TAPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set taps {}
set tap_file [open $::env(IR_TAPS)]
foreach line [split [string trim [read $tap_file]] "\n"] {
  lappend taps $line
}
close $tap_file

# The solver would take a source that misses its net's wires without a word, so each tap must
# lie on a TopMetal1 shape of its own net.
foreach net {VDD VSS} {
  set shapes {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_metal1} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach tap $taps {
    lassign $tap tap_net layer x y
    if {$tap_net ne $net} continue
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set found 0
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
        set found 1
        break
      }
    }
    if {!$found} {
      puts "IR TAP OFF $net tap at $x $y lies on no TopMetal1 shape of $net"
      exit 1
    }
  }
}

# ACTIVITY
# Under the GUI an error does not end the session, so a reader that stops must exit here.
set reader [expr {[string match *.saif $::env(IR_ACTIVITY)] ? "read_saif" : "read_vcd"}]
if {[catch {$reader -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)} error]} {
  puts "IR ACTIVITY UNREAD: $error"
  exit 1
}
report_activity_annotation
report_power

# SOURCES AND PICTURE AREA
# Sources in the solver's format: x, y, size and voltage a line
proc write_sources {file net voltage} {
  set sources [open $file w]
  foreach tap $::taps {
    lassign $tap tap_net layer x y
    if {$tap_net eq $net} {
      puts $sources "$x,$y,$::env(IR_TAP_SIZE),[expr {$net eq "VDD" ? $voltage : 0.0}]"
    }
  }
  close $sources
}

set die [$block getDieArea]
set margin 10.0
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
  [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]

# SUPPLY DROP
# The solver takes each cell's current as its power over the VDD voltage. Each rail is solved
# twice, at the supply and at the supply over the scale, which raises every current by exactly
# that scale. Static drop is linear in current, so the second drop, and the map drawn from it,
# is the drop at the scaled power, and the ratio of the two confirms it. Drops are judged
# against the real supply.
foreach net {VDD VSS} {
  foreach pass {peak scaled} voltage [list $supply [expr {$supply / $scale}]] {
    # A solver that is kept from an earlier run keeps the currents of the voltage set before
    # it, so every run starts from cleared solvers.
    psm::clear_solvers
    set_pdnsim_net_voltage -net VDD -voltage $voltage
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    write_sources $out/${net}_$pass.vsrc $net $voltage
    puts "IR NET $net $pass"
    analyze_power_grid -net $net -vsrc $out/${net}_$pass.vsrc -voltage_file $out/${mode}_${net}_$pass.voltage.csv \
      -error_file $out/${mode}_${net}_$pass.errors.rpt
  }

  # Map of the scaled drop at the cells' Metal1 rails, drawn under the TopMetal1 straps and
  # buses and the Metal5 bridges, which are the only layers shown.
  gui::set_heatmap IRDrop Net $net
  gui::set_heatmap IRDrop Layer Metal1
  gui::set_heatmap IRDrop ShowLegend 1
  gui::set_heatmap IRDrop GridX 20
  gui::set_heatmap IRDrop GridY 20
  gui::set_heatmap IRDrop rebuild
  gui::dump_heatmap IRDrop $out/${mode}_$net.heatmap.csv
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  save_image -area $area -width $::env(IR_IMAGE_WIDTH) $::env(IR_IMAGES)/ir_${mode}_[string tolower $net].png
}
puts "IR MAP DONE"
exit
