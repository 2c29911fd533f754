source flow/kit.tcl
source flow/hold.tcl
read_db $build/8_route.odb
define_mode_scenes
source $platform/setRC.tcl
set_dont_use $flow_dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Via1 positions of a net, for the log
proc net_vias {net} {
  set points {}
  set point {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      if {[string match Via1* [[$decoder getTechVia] getName]]} {
        lappend points [lrange $point 0 1]
      }
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      if {[string match Via1* [[$decoder getVia] getName]]} {
        lappend points [lrange $point 0 1]
      }
    }
  }
  return $points
}

# Each net's pins and their cells' places and masters, to find the nets that a round changed
proc net_terminals {block} {
  set terminals [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set terminals [$net getName] [lsort $pins]
  }
  return $terminals
}

# Takes the wires off every net whose pins changed or moved since the terminals given
proc unwire_changed_nets {block before} {
  set changed {}
  dict for {name pins} [net_terminals $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

# Takes a tree buffer of one load out, and feeds that load from the buffer's input net
proc bypass_clock_buffer {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: clock buffer $name is not in the layout"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} {
    error "eco: clock buffer $name drives [llength $loads] loads, not one"
  }
  set load [lindex $loads 0]
  $load disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  $load connect $input
  puts "eco: $name taken out, [[$load getInst] getName] fed from [$input getName]"
}

# Moves the clock gates on a tree net to a new buffer at their centre, fed from an earlier net
proc feed_clock_gates {block name source_name} {
  set net [$block findNet $name]
  set source [$block findNet $source_name]
  if {$net eq "NULL" || $source eq "NULL"} {
    error "eco: clock net $name or $source_name is not in the layout"
  }
  set pins {}
  set x 0.0
  set y 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    lappend pins [get_pins [$inst getName]/CLK]
    set box [$iterm getBBox]
    set x [expr {$x + double([$box xCenter]) / $dbu}]
    set y [expr {$y + double([$box yCenter]) / $dbu}]
  }
  if {![llength $pins]} {
    error "eco: no clock gate on $name"
  }
  set count [llength $pins]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name clock_feed -net_name clock_feed]
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    set inst [$block findInst [get_full_name $buffer]]
  }
  set input [$inst findITerm A]
  $input disconnect
  $input connect $source
  [[$inst findITerm X] getNet] setSigType CLOCK
  puts "eco: $count clock gates on $name fed by [$inst getName] from $source_name"
}

# BUILD ENTRIES
# A build's own entries stand in flow/eco_NAME.tcl: clock buffers taken out of the tree, and clock
# gates fed from a new buffer on an earlier net.
set clock_bypasses {}
set clock_feeds {}
if {[info exists ::env(FLOW_ECO_ENTRIES)] && $::env(FLOW_ECO_ENTRIES) ne ""} {
  source $::env(FLOW_ECO_ENTRIES)
}

# CLOCK ENTRIES
# These come before extraction, because a pin joined to an extracted net leaves its parasitics
# without the pin. The nets that they change are routed again at once.
if {[llength $clock_bypasses] || [llength $clock_feeds]} {
  set before [net_terminals $block]
  remove_fillers
  global_route -start_incremental
  foreach name $clock_bypasses {
    bypass_clock_buffer $block $name
  }
  foreach {name source} $clock_feeds {
    feed_clock_gates $block $name $source
  }
  detailed_placement
  puts "eco: [llength [unwire_changed_nets $block $before]] nets changed by the clock entries lose their wires"
  global_route -end_incremental
  set_thread_count $::env(FLOW_ROUTE_THREADS)
  stage_hook router
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/9_eco_clock_drc.rpt -droute_stop_file $build/9_eco.stop -verbose 1
  set_thread_count $::env(FLOW_THREADS)
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
}

set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
report_scenes $build/9_eco_before.rpt

# MISSES
# A scene that misses setup or hold, or a limit that is broken, starts a round of repair.
set misses {}
foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0.0} {
      lappend misses "[$scene name] [dict get {max setup min hold} $side]"
    }
  }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {VIOLATED} $limits]} {
  lappend misses limits
}

# PORT BUFFERS
# Every input port meets a buffer first. The placement's repair can take out a buffer that a
# placement rebuffer put at a port, after the port buffering has passed that port by, and join the
# logic behind it to the port itself: on closure32-3, four bits of ingress0_tuser each reached an
# a22oi gate straight from the pin, which the sign-off's electrical check fails. Such loads get a
# buffer of their own beside the port in the repair round.
proc unbuffered_port_loads {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|antenna)} $master]} continue
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {[llength $loads]} {
      lappend found $bterm $loads
    }
  }
  return $found
}

set unbuffered_ports [unbuffered_port_loads $block]
if {[llength $unbuffered_ports]} {
  set names {}
  foreach {bterm loads} $unbuffered_ports {
    lappend names [$bterm getName]
  }
  lappend misses "ports without a buffer: [join $names {, }]"
}

# SETUP MARGIN
# The functional mode keeps a setup margin at the slow corner (at least +0.41 ns in the sign-off,
# whose extraction and reference registers differ a little from the router's), so a margin under
# the target starts a round too, whose setup repair aims at the target.
set setup_target 0.45
set func_setup [expr {[sta::worst_slack_scene [sta::find_scene func_slow] max] * 1e9}]
if {$func_setup < $setup_target} {
  lappend misses [format "func_slow setup margin %.3f ns under %.2f ns" $func_setup $setup_target]
}
puts "eco: [expr {[llength $misses] ? [join $misses {, }] : {nothing to repair}}]"

# MARKED NETS
# A net on which the sign-off's routing check left a marker is routed again. Its wire is destroyed,
# and a Metal1 obstruction, removed after routing, covers the spot where the marked via sat, so
# that the router reaches the pin elsewhere. Each entry: net, layer, and the obstruction's corners
# in um.
#
# None stands on the present layout. On closure-2 (signoff-3) the via on the output of
# clkbuf_6_6__f__000931_ (sg13g2_buf_8) sat 15 nm below the pin's horizontal bar, the router filled
# the gap with a 125 x 15 nm patch, and the check marked Metal1 spacing there; an obstruction in
# the corner between the pin's bars (1340.30 1366.42 1340.62 1366.80) moved the via to the pin's
# own access shape.
set marked_nets {}

# REPAIR ROUND
# Fill comes out so that new cells find room. Every net whose pins changed or moved, and each
# marked net, loses its wire and is routed again; the rest keeps its routes.
if {[llength $misses] || [llength $marked_nets]} {
  set before [net_terminals $block]
  if {[llength $misses]} {
    remove_fillers
  }
  global_route -start_incremental
  if {[llength $misses]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach {bterm loads} $unbuffered_ports {
      set box [$bterm getBBox]
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads \
        -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
        -buffer_name port_buffer -net_name port_buffer
      puts "eco: [$bterm getName] meets [llength $loads] logic pins through a new buffer"
    }
    mark_cells
    repair_design
    name_new_cells eco_drc_
    # On a routed layout the repair leaves the clock tree as it is, and the stage's repair hook
    # adds the options that keep the other cells in place, so that only the nets that the repair
    # touches are routed again.
    set ::eco_repair_options {}
    stage_hook eco_repair
    repair_timing -setup -setup_margin $setup_target -skip_pin_swap -skip_gate_cloning \
      -skip_last_gasp {*}$::eco_repair_options
    name_new_cells eco_setup_
    repair_hold 0.05 {*}$::eco_repair_options
    name_new_cells eco_hold_
    detailed_placement
  }
  set changed [unwire_changed_nets $block $before]
  puts "eco: [llength $changed] nets changed by the repair lose their wires"
  set keepouts {}
  foreach entry $marked_nets {
    lassign $entry name layer x0 y0 x1 y1
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: marked net $name is not in the layout"
    }
    puts "eco: $name Via1 before: [net_vias $net]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  }
  global_route -end_incremental
  set_thread_count $::env(FLOW_ROUTE_THREADS)
  stage_hook router
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $build/9_eco_drc.rpt -droute_stop_file $build/9_eco.stop -verbose 1
  foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
  }
  foreach entry $marked_nets {
    set net [$block findNet [lindex $entry 0]]
    puts "eco: [lindex $entry 0] Via1 after: [net_vias $net]"
  }
  if {[llength $misses]} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  }
  global_connect
  check_placement -verbose
}

write_db $build/9_eco.odb
write_def $build/9_eco.def

# REPORTS
extract_parasitics -for_timing
report_scenes $build/9_eco_scenes.rpt

stage_hook eco
