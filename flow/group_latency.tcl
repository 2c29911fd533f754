source flow/kit.tcl
read_db $build/10_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/10_final_nom.spef

# CLOCK ARRIVAL BY STAGGER GROUP
# Every register's clock arrival at the slow corner in functional mode, grouped by the clock mux
# at the root of its tree, as the stagger groups are counted.
set block [ord::get_db_block]
proc tree_sinks {net} {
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
      } elseif {[regexp {^sg13g2_(buf|inv|s?lgcp|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $sinks
}

set report [open $build/10_final_groups.rpt w]
puts $report [format "%-28s %7s %8s %8s %8s %8s" mux flops min mean median max]
foreach mux {u_core_clock_mux_0.u_mux u_core_clock_mux_1.u_mux u_core_clock_mux_2.u_mux u_core_clock_mux_3.u_mux u_ring_clock_mux.u_mux} {
  set sinks [tree_sinks [[[$block findInst $mux] findITerm X] getNet]]
  set arrivals {}
  foreach sink $sinks {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins $sink/CLK]]
    if {![regexp { r +(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "groups: no clock arrival at $sink/CLK"
    }
    lappend arrivals $late
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts $report [format "%-28s %7d %8.3f %8.3f %8.3f %8.3f" $mux $count [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end]]
}
close $report
puts [read [set in [open $build/10_final_groups.rpt]]][close $in]
