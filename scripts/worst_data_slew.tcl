# Worst data slew of the routed layout: the largest slew at any input pin that is not on a clock
# network, at the slow corner, in the functional mode, with the router's extraction. The run
# records quote it beside the sign-off's electrical check, which judges each pin against its limit.
source flow/kit.tcl
read_db $build/10_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/10_final_nom.spef

set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} {
  error "worst data slew: no input pin with a slew"
}
puts [format "worst data slew %.3f ns at %s" $worst $worst_pin]
