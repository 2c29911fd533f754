# HOLD REPAIR
# A port's hold delay belongs on the branch that needs it. Left free, the hold repair made a ready
# port's input buffer a delay cell (egress0_tready in closure-4, egress1_tready in closure-5), or put
# one behind it, where the port's fanout splits, so that the setup path of the other branch carried
# the delay too: each was its layout's worst path. So every input port's net, its buffer and the
# buffer's output net where it splits to two to eight loads are kept out of the hold repair, which
# then puts its delay cells behind the split, on the branches that need them.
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
      if {$output ne "NULL" && [llength [$output getITerms]] > 2 && [llength [$output getITerms]] <= 9} {
        lappend kept $output
      }
    }
  }
  return $kept
}

# Each load behind a split gets a buffer of its own first, so that a hold delay can go in front of
# that load alone.
proc split_input_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![regexp {^sg13g2_(buf|dlygate)} [[$buffer getMaster] getName]]} continue
      set split [[$buffer findITerm X] getNet]
      if {$split eq "NULL"} continue
      set loads {}
      foreach load [$split getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
      }
      if {[llength $loads] < 2 || [llength $loads] > 8} continue
      foreach load $loads {
        set inst [$load getInst]
        if {[string match *port_branch* [$inst getName]]} continue
        set box [$load getBBox]
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$inst getName]/[[$load getMTerm] getName]] \
          -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
          -buffer_name port_branch -net_name port_branch
        incr added
      }
    }
  }
  puts "hold repair: $added branch buffers behind input port splits"
}

proc repair_hold {margin args} {
  split_input_ports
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
