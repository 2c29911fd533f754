source flow/kit.tcl
read_db $build/4_grid.odb

# SCAN SWAP
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}

read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# GLOBAL PLACEMENT
mark_cells
global_placement -timing_driven -density 0.65
name_new_cells gpl_

# SCAN STITCH
set ::scan_chain_file $build/scan_chains.json
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
}

# SUPPLIES
# Every supply pin is on its rail's net and the grid is one piece. Contact with the rails is
# checked once the cells are legal, after detailed placement.
global_connect
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} $kind]} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "global: [llength $unconnected] supply pins off their rail, such as [lrange $unconnected 0 4]"
}
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

stage_hook global

write_db $build/5_global.odb
write_def $build/5_global.def
write_verilog $build/5_global.v
