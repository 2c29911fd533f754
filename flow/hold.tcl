# HOLD REPAIR
# A port's hold delay belongs on the branch that needs it. Left free, the hold repair made a ready
# port's input buffer a delay cell (egress0_tready in closure-4, egress1_tready in closure-5), or put
# one behind it, where the port's fanout splits, so that the setup path of the other branch carried
# the delay too: each was its layout's worst path. So every input port's net, its buffer and the
# buffer's output net where it has several loads are kept out of the hold repair, which then puts
# its delay cells behind the split, on the branches that need them.
proc input_port_split {} {
  set kept {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    lappend kept $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
      lappend kept $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] > 2} {
        lappend kept $output
      }
    }
  }
  return $kept
}

proc repair_hold {margin args} {
  set kept [input_port_split]
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "hold repair: [llength $kept] input port nets, buffers and split nets kept out"
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning {*}$args
  set_dont_use $::flow_dont_use
  foreach object $kept {
    $object setDoNotTouch 0
  }
}
