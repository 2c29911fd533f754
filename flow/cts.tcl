source flow/kit.tcl
source flow/hold.tcl
read_db $build/6_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The tree builder balances the macros' clock pins with the flops and ignores a latency set on a
# pin, so the pins leave their nets until the tree stands and then join it higher up.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend macro_clock_pins [$inst getName] $pin
    $iterm disconnect
  }
}

# CLOCK TREE
# One tree from each clock port through the five clock muxes, so the four core groups are balanced
# to each other. Leaves drive eight pins at most, the kit's fanout limit. A fixed distance between
# buffers made the tree deeper here (3.7 ns at 200 um against 2.3 ns without), so none is given.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none
estimate_parasitics -placement

# Latest arrival of the rising clock edge at a pin, in ns, at the slow corner in functional mode
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp {\([a-z_0-9]+ \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at $pin in: $text"
  }
  return $late
}

# The flops that take a macro's read data, and their mean clock arrival
proc capture_flops {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [string match sg13g2_sdf* [$master getName]]} {
        lappend flops [$load getInst]
      }
    }
  }
  return [lsort -unique $flops]
}

# Hangs a macro's clock pins on a buffer fed from a net of the tree and returns their arrival
proc try_macro_clock {inst pins net location} {
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  set name [$inst getName]
  set ::macro_buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap pin $pins { get_pins $name/$pin }] \
    -location $location -buffer_name macro_clock -net_name macro_clock]
  estimate_parasitics -placement
  return [clock_arrival $name/[lindex $pins 0]]
}

proc undo_macro_clock {inst pins} {
  remove_buffers [list $::macro_buffer]
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
  }
}

# EARLY MACRO CLOCKS
# Each macro's clock pins hang on a buffer fed from the net up its capture flops' branch that
# leaves them nearest 0.5 ns ahead of those flops, within 0.3 to 0.8 ns. The read path gains that
# much setup, and the address and data inputs, with hold times of up to 1.05 ns, gain that much
# hold. Where one level of the tree jumps past 0.8 ns, small buffers in front of the pins take
# the lead back into the window.
set macro_report [open $build/7_cts_macros.rpt w]
puts $macro_report [format "%-48s %8s %8s %6s %8s" macro capture macro lead buffers]
dict for {name pins} $macro_clock_pins {
  set inst [$block findInst $name]
  set flops [capture_flops $inst]
  if {![llength $flops]} {
    error "cts: $name drives no capture flop"
  }
  set arrivals [lmap flop $flops { clock_arrival [$flop getName]/CLK }]
  set capture [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Branch from the first capture flop up to the clock mux. Only nets of the leaf's polarity
  # are candidates, since the macro's buffer does not invert. The mux's own output, the root of
  # the group's tree, is none: on closure-5 egress buffer 2's clock buffer hung there, 1.5 mm from
  # the die centre, and the wire slowed the mux so that all of group 2 was 0.5 ns late.
  set branch {}
  set inversions 0
  set net [[[lindex $flops 0] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|s?lgcp)_} $master]} break
    if {$inversions % 2 == 0} {
      lappend branch $net
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set input [expr {[string match *lgcp* $master] ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }

  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu}]]

  # Candidates from the leaf upwards, until one passes 0.8 ns
  set inside {}
  set beyond {}
  foreach net [lrange $branch 1 end] {
    if {[llength [$net getITerms]] > 8} continue
    if {[catch {try_macro_clock $inst $pins $net $location} arrival]} {
      puts "cts: $name on [$net getName]: $arrival"
      undo_macro_clock $inst $pins
      continue
    }
    set lead [expr {$capture - $arrival}]
    undo_macro_clock $inst $pins
    if {$lead > 0.8} {
      set beyond $net
      break
    }
    if {$lead >= 0.3 && (![llength $inside] || abs($lead - 0.5) < abs([lindex $inside 1] - 0.5))} {
      set inside [list $net $lead]
    }
  }

  set extra 0
  if {[llength $inside]} {
    set arrival [try_macro_clock $inst $pins [lindex $inside 0] $location]
  } elseif {$beyond ne ""} {
    set arrival [try_macro_clock $inst $pins $beyond $location]
    while {$capture - $arrival > 0.8 && $extra < 6} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [lmap pin $pins { get_pins $name/$pin }] \
        -location $location -buffer_name macro_clock_delay -net_name macro_clock_delay
      incr extra
      estimate_parasitics -placement
      set arrival [clock_arrival $name/[lindex $pins 0]]
    }
  } else {
    error "cts: no net on the branch of $name is 0.3 ns ahead of its capture flops"
  }
  set lead [expr {$capture - $arrival}]
  if {$lead < 0.3 || $lead > 0.8} {
    error [format "cts: %s leads its capture flops by %.3f ns, outside 0.3 to 0.8 ns" $name $lead]
  }
  puts $macro_report [format "%-48s %8.3f %8.3f %6.3f %8d" $name $capture $arrival $lead [expr {$extra + 1}]]
}
close $macro_report
detailed_placement

# CONSTRAINTS ON THE TREE
# Every mode at both corners, with the port budgets taken from the tree's mean arrival.
define_mode_scenes
estimate_parasitics -placement

# GROUP BALANCE
# The builder balances core_clk through the five muxes by its own delay model, and the scan clocks
# not at all. By the timer the median register of group 2 came out 0.55 ns after the other groups'
# in functional mode and 0.4 ns in test mode, and the ring's 1.2 ns early in test mode, so short
# paths between groups took most of 6,100 hold buffers. Each tree's median register arrival is
# brought to the latest one's by buffers on its mux input: core_clk's for the functional mode,
# the scan clock's for the test modes.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        lappend sinks [$inst getName]
      } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $sinks
}

proc scene_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  if {![regexp { r +(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at $pin in $scene: $text"
  }
  return $late
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set group_report [open $build/7_cts_groups.rpt w]
puts $group_report [format "%-8s %-28s %8s %8s %8s %8s" mode mux pin before after buffers]
foreach {mode pin muxes} {
  func    A0 {u_core_clock_mux_0.u_mux u_core_clock_mux_1.u_mux u_core_clock_mux_2.u_mux u_core_clock_mux_3.u_mux}
  capture A1 {u_core_clock_mux_0.u_mux u_core_clock_mux_1.u_mux u_core_clock_mux_2.u_mux u_core_clock_mux_3.u_mux u_ring_clock_mux.u_mux}
} {
  set scene ${mode}_slow
  set latest 0.0
  foreach mux $muxes {
    set sinks [clock_sinks [[[$block findInst $mux] findITerm X] getNet]]
    set step [expr {max(1, [llength $sinks] / 40)}]
    set arrivals {}
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
      lappend arrivals [scene_arrival $scene [lindex $sinks $i]/CLK]
    }
    set output [scene_arrival $scene $mux/X]
    dict set tree $mux [expr {[median $arrivals] - $output}]
    dict set before $mux [median $arrivals]
    set latest [expr {max($latest, [median $arrivals])}]
  }
  foreach mux $muxes {
    set arrival [dict get $before $mux]
    set count 0
    while {$latest - $arrival > 0.04 && $count < 24} {
      set box [[[$block findInst $mux] findITerm $pin] getBBox]
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $mux/$pin] \
        -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
        -buffer_name group_balance -net_name group_balance
      estimate_parasitics -placement
      set arrival [expr {[scene_arrival $scene $mux/X] + [dict get $tree $mux]}]
      incr count
    }
    puts $group_report [format "%-8s %-28s %8s %8.3f %8.3f %8d" $mode $mux $pin [dict get $before $mux] $arrival $count]
  }
}
close $group_report


# REPAIR
# Sizing and buffering only, as at placement. scan_en and test_mode are held by case analysis in
# every mode, so their nets are buffered on request; the enable then reaches its 16,800 flops through a tree.
mark_cells
repair_design -case_ports
name_new_cells cts_drc_
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning
name_new_cells cts_setup_
repair_hold 0.1
name_new_cells cts_hold_
detailed_placement
check_placement -verbose

# REPORTS
report_scenes $build/7_cts_scenes.rpt
report_clock_latency > $build/7_cts_latency.rpt
report_clock_skew >> $build/7_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/7_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/7_cts_limits.rpt
report_design_area > $build/7_cts_area.rpt

stage_hook cts

write_db $build/7_cts.odb
write_def $build/7_cts.def
write_verilog $build/7_cts.v
