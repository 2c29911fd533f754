set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# SCAN TWINS
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_en_term [$scan_block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  error "scan swap: the block has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $scan_block scan_en]
  $scan_en_term connect $scan_en_net
}

# SWAP
# A master swap keeps the instance only between cells with the same pins, so each
# flop is rebuilt under its own name with its place and connections.
set swapped 0
foreach inst [$scan_block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set twin [$scan_db findMaster [dict get $scan_twins $plain]]
  if {$twin eq "NULL"} {
    error "scan swap: no master [dict get $scan_twins $plain] in the libraries"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $twin $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  # SCD shares the D net until the chains are stitched: the flop then does the same in
  # either scan_en state, and the placer sees no new net.
  [$scan_inst findITerm SCE] connect $scan_en_net
  [$scan_inst findITerm SCD] connect [dict get $connections D]
  incr swapped
}

# SUPPLIES AND REPORT
global_connect
puts "scan swap: $swapped flops replaced by their scan twins, SCE on [$scan_en_net getName]"
