set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_dbu [$scan_block getDbUnitsPerMicron]
if {![info exists scan_chain_file]} {
  if {[info exists ::scan_chain_file]} {
    set scan_chain_file $::scan_chain_file
  } else {
    set scan_chain_file build/scan/chains.json
  }
}
set scan_chain_count 12
set scan_flop_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# Walk a clock pin back through buffers, inverters and clock gates to the clock mux
# that feeds it, and name its domain (group0 to group3, ring).
proc scan_clock_domain {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_core_clock_mux_([0-3])[./]u_mux$} $name -> group]} {
      set domain group$group
    } elseif {[regexp {^u_ring_clock_mux[./]u_mux$} $name]} {
      set domain ring
    } elseif {[regexp {^sg13g2_(s?lgcp)_} $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)[a-z0-9]*_} $master -> kind]} {
      if {$kind eq "inv"} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
      continue
    } else {
      return "cell:$name"
    }
    if {$inversions % 2} {
      append domain _inverted
    }
    return $domain
  }
  return unknown
}

proc scan_domain_group {domain} {
  if {[regexp {^group([0-3])} $domain -> group]} {
    return $group
  }
  if {[string match ring* $domain]} {
    return 3
  }
  return -1
}

# Order units (lists of flops that stay together) in a serpentine of horizontal bands.
# The band height suits the units' density; start picks the first corner (north or south,
# then west or east).
proc scan_serpentine {units locations north west} {
  if {[llength $units] == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $locations [lindex $unit 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x_max - $x_min)) * max(1.0, double($y_max - $y_min))}]
  set band [expr {max(5000.0, sqrt(3.0 * $area / [llength $units]))}]
  set keyed {}
  foreach unit $units x $xs y $ys {
    set row [expr {int(($north ? $y_max - $y : $y - $y_min) / $band)}]
    set eastward [expr {($row % 2 == 0) == $west}]
    lappend keyed [list $row [expr {$eastward ? $x : -$x}] $unit]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Greedy nearest-neighbour order of units from a start point, through a grid of buckets.
# A unit is entered at its first flop and left at its last.
proc scan_nearest_order {units locations start_x start_y} {
  set count [llength $units]
  if {$count <= 1} {
    return $units
  }
  set xs {}
  set ys {}
  foreach unit $units {
    lassign [dict get $locations [lindex $unit 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y_min + 1}]
  set cell [expr {max(2000.0, sqrt(double($width) * $height / $count))}]
  set columns [expr {int($width / $cell) + 1}]
  set rows [expr {int($height / $cell) + 1}]
  set buckets [dict create]
  foreach unit $units x $xs y $ys index [lsearch -all $units *] {
    dict lappend buckets "[expr {int(($x - $x_min) / $cell)}] [expr {int(($y - $y_min) / $cell)}]" $index
  }

  set x $start_x
  set y $start_y
  set order {}
  for {set left $count} {$left > 0} {incr left -1} {
    set column [expr {min($columns - 1, max(0, int(($x - $x_min) / $cell)))}]
    set row [expr {min($rows - 1, max(0, int(($y - $y_min) / $cell)))}]
    set best_distance Inf
    set best -1
    for {set ring 0} {$ring <= max($columns, $rows)} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $buckets "$i $j"]} {
            continue
          }
          foreach index [dict get $buckets "$i $j"] {
            set distance [expr {abs([lindex $xs $index] - $x) + abs([lindex $ys $index] - $y)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best $index
              set best_key "$i $j"
            }
          }
        }
      }
      if {$best >= 0 && $best_distance <= $ring * $cell} {
        break
      }
    }
    set bucket [dict get $buckets $best_key]
    dict set buckets $best_key [lreplace $bucket [lsearch -exact $bucket $best] [lsearch -exact $bucket $best]]
    set unit [lindex $units $best]
    lappend order $unit
    lassign [dict get $locations [lindex $unit end]] x y
  }
  return $order
}

proc scan_q_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# SCAN FLOPS AND DOMAINS
set flops {}
set locations {}
set domain_of {}
set bad_clocks {}
foreach inst [$scan_block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flop_masters} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "scan stitch: $name is not placed"
  }
  set domain [scan_clock_domain [$inst findITerm CLK]]
  if {[scan_domain_group $domain] < 0 || [string match *_inverted $domain]} {
    lappend bad_clocks "$name ($domain)"
  }
  lappend flops $name
  dict set locations $name [$inst getLocation]
  dict set domain_of $name $domain
}
if {[llength $bad_clocks]} {
  error "scan stitch: [llength $bad_clocks] flops have no stagger group, such as [lrange $bad_clocks 0 4]"
}
set flop_total [llength $flops]
if {$flop_total < $scan_chain_count} {
  error "scan stitch: only $flop_total scan flops"
}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  if {[$scan_block findBTerm "scan_in\[$index\]"] eq "NULL" || [$scan_block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is always followed by its own second stage, so that no
# chain ends on it and its output feeds nothing but that stage.
set second_of {}
foreach name $flops {
  if {![regexp {(^|[./])meta(_reg)?(\\?\[[0-9]+\\?\])?(\$.*)?$} $name]} {
    continue
  }
  set second ""
  foreach load [[scan_q_net $scan_block [$scan_block findInst $name]] getITerms] {
    if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_flop_masters} {
      set second [[$load getInst] getName]
    }
  }
  if {$second eq "" || [dict get $domain_of $second] ne [dict get $domain_of $name]} {
    error "scan stitch: synchronizer stage $name has no second stage in its domain"
  }
  dict set second_of $name $second
}
set units_of {}
set seconds [dict values $second_of]
foreach name $flops {
  if {$name in $seconds} {
    continue
  }
  set unit [list $name]
  if {[dict exists $second_of $name]} {
    lappend unit [dict get $second_of $name]
  }
  dict lappend units_of [dict get $domain_of $name] $unit
}

# GROUP COUNTS
set group_counts {0 0 1 0 2 0 3 0}
set unit_counts {}
set ring_count 0
foreach name $flops {
  set domain [dict get $domain_of $name]
  set group [scan_domain_group $domain]
  dict incr group_counts $group
  if {$domain eq "ring"} {
    incr ring_count
  }
  set parts [split $name ./]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
  dict incr unit_counts "$group $unit"
}
set counts [dict values $group_counts]
set group_min [tcl::mathfunc::min {*}$counts]
set group_max [tcl::mathfunc::max {*}$counts]
set group_spread [expr {$group_min > 0 ? 100.0 * ($group_max - $group_min) / $group_min : 100.0}]
puts "scan stitch: $flop_total scan flops, groups [join $counts { / }] (ring $ring_count in group 3),\
  spread [format %.2f $group_spread]% of the smallest"
foreach group {0 1 2 3} {
  set parts {}
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing [dict filter $unit_counts key "$group *"]] {
    lappend parts "[lindex $key 1] $count"
  }
  puts "scan stitch: group $group: [join $parts {, }]"
}

# The plan moves flops from the fullest group to the emptiest until each is at the mean.
if {$group_spread > 5.0} {
  puts "scan stitch: WARNING stagger groups differ by [format %.2f $group_spread]%, over 5%"
  set mean [expr {$flop_total / 4.0}]
  set surplus {}
  foreach group {0 1 2 3} {
    dict set surplus $group [expr {round([dict get $group_counts $group] - $mean)}]
  }
  while {1} {
    set giver [lindex [lsort -stride 2 -index 1 -integer -decreasing $surplus] 0]
    set taker [lindex [lsort -stride 2 -index 1 -integer $surplus] 0]
    set amount [expr {min([dict get $surplus $giver], -[dict get $surplus $taker])}]
    if {$amount <= 0} {
      break
    }
    puts "scan stitch: move $amount flops of common units from group $giver to group $taker"
    dict incr surplus $giver [expr {-$amount}]
    dict incr surplus $taker $amount
  }
}

# ORDER
# Domains are laid end to end in group order and cut into equal chains. Each domain runs
# its serpentine from the side where the one before it ended, so a crossing stays short.
set sequence {}
set north 1
set west 1
foreach domain {group0 group1 group2 group3 ring} {
  if {![dict exists $units_of $domain]} {
    continue
  }
  set ordered [scan_serpentine [dict get $units_of $domain] $locations $north $west]
  lassign [dict get $locations [lindex $ordered end end]] last_x
  set mid_x [expr {[[$scan_block getCoreArea] xMin] + [[$scan_block getCoreArea] dx] / 2}]
  set west [expr {$last_x < $mid_x}]
  set north [expr {!$north}]
  foreach unit $ordered {
    lappend sequence $unit
  }
}

# CUT INTO CHAINS
# Cuts fall on unit boundaries next to the ideal positions.
set chains {}
set chain {}
set placed 0
set chain_index 0
foreach unit $sequence {
  set target [expr {round(($chain_index + 1) * double($flop_total) / $scan_chain_count)}]
  if {[llength $chain] > 0 && $chain_index < $scan_chain_count - 1 &&
      abs($placed + [llength $unit] - $target) > abs($placed - $target)} {
    lappend chains $chain
    set chain {}
    incr chain_index
  }
  lappend chain $unit
  incr placed [llength $unit]
}
lappend chains $chain

# ORDER WITHIN CHAINS
# Each run of one domain is reordered by nearest neighbour, the first from the chain's
# scan_in pin and each later one from where the run before it ended.
set ordered_chains {}
set chain_index 0
foreach chain $chains {
  set box [[$scan_block findBTerm "scan_in\[$chain_index\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set runs {}
  set run {}
  set run_domain ""
  foreach unit $chain {
    set domain [dict get $domain_of [lindex $unit 0]]
    if {$domain ne $run_domain && [llength $run]} {
      lappend runs $run
      set run {}
    }
    set run_domain $domain
    lappend run $unit
  }
  lappend runs $run
  set flat {}
  foreach run $runs {
    foreach unit [scan_nearest_order $run $locations $x $y] {
      lappend flat {*}$unit
      lassign [dict get $locations [lindex $unit end]] x y
    }
  }
  lappend ordered_chains $flat
  incr chain_index
}
set chains $ordered_chains

# STITCH
proc scan_tie_high {block db name location} {
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] $name]
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm L_HI] connect $net
  return $net
}

set lockup_master [$scan_db findMaster sg13g2_dllrq_1]
set buffer_master [$scan_db findMaster sg13g2_buf_1]
set chain_records {}
set stitched {}
set lockup_total 0
set wire_total 0.0
set chain_index 0
foreach chain $chains {
  set in_term [$scan_block findBTerm "scan_in\[$chain_index\]"]
  set out_term [$scan_block findBTerm "scan_out\[$chain_index\]"]
  set feed [$in_term getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $scan_block "scan_in\[$chain_index\]"]
    $in_term connect $feed
  }

  set elements {}
  set lockups {}
  set groups {}
  set previous ""
  foreach name $chain {
    set inst [$scan_block findInst $name]
    set domain [dict get $domain_of $name]
    set group [scan_domain_group $domain]
    if {$group ni $groups} {
      lappend groups $group
    }
    if {$previous ne "" && [dict get $domain_of $previous] ne $domain} {
      # Lockup latch on the launching clock: transparent while it is low, so the next
      # domain's edge, whether earlier or later, always takes the old bit.
      set launcher [$scan_block findInst $previous]
      set lockup_name "scan_lockup_${chain_index}_[llength $lockups]"
      set lockup [odb::dbInst_create $scan_block $lockup_master $lockup_name]
      $lockup setLocation {*}[$launcher getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $feed
      [$lockup findITerm GATE_N] connect [[$launcher findITerm CLK] getNet]
      [$lockup findITerm RESET_B] connect \
        [scan_tie_high $scan_block $scan_db "${lockup_name}_tie" [$launcher getLocation]]
      set feed [odb::dbNet_create $scan_block "${lockup_name}_q"]
      [$lockup findITerm Q] connect $feed
      lappend lockups [dict create name $lockup_name from [dict get $domain_of $previous] to $domain]
      lappend elements [dict create name $lockup_name kind lockup domain [dict get $domain_of $previous]]
      incr lockup_total
    }
    set scan_in_pin [$inst findITerm SCD]
    $scan_in_pin disconnect
    $scan_in_pin connect $feed
    if {$previous ne ""} {
      lassign [dict get $locations $previous] x0 y0
      lassign [dict get $locations $name] x1 y1
      set wire_total [expr {$wire_total + (abs($x1 - $x0) + abs($y1 - $y0)) / double($scan_dbu)}]
    }
    set feed [scan_q_net $scan_block $inst]
    lappend elements [dict create name $name kind flop domain $domain]
    dict set stitched $name $chain_index
    set previous $name
  }

  # The RTL drives scan_out from a constant: take its buffer over, or add one.
  set out_net [$out_term getNet]
  if {$out_net ne "NULL" && [llength [$out_net getBTerms]] > 1} {
    $out_term disconnect
    set out_net NULL
  }
  if {$out_net eq "NULL"} {
    set out_name "scan_out\[$chain_index\]"
    if {[$scan_block findNet $out_name] ne "NULL"} {
      set out_name "scan_out_${chain_index}_port"
    }
    set out_net [odb::dbNet_create $scan_block $out_name]
    $out_term connect $out_net
  }
  set out_buffer NULL
  foreach driver [$out_net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set driver_inst [$driver getInst]
    if {$out_buffer eq "NULL" && [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      set out_buffer $driver_inst
      continue
    }
    $driver disconnect
    if {[string match sg13g2_tie* [[$driver_inst getMaster] getName]]} {
      odb::dbInst_destroy $driver_inst
    }
  }
  if {$out_buffer eq "NULL"} {
    set out_buffer [odb::dbInst_create $scan_block $buffer_master "scan_out_buffer_$chain_index"]
    $out_buffer setLocation {*}[[$scan_block findInst $previous] getLocation]
    $out_buffer setPlacementStatus PLACED
    [$out_buffer findITerm X] connect $out_net
  }
  set constant [[$out_buffer findITerm A] getNet]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $feed

  # Drop a tie cell that drove nothing but the scan outputs.
  if {$constant ne "NULL" && [llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    set tie [[lindex [$constant getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $constant
    }
  }

  lappend chain_records [dict create index $chain_index scan_in "scan_in\[$chain_index\]" \
    scan_out "scan_out\[$chain_index\]" groups $groups length [llength $chain] \
    lockups $lockups elements $elements]
  incr chain_index
}

# CHECK
set unstitched 0
foreach name $flops {
  if {![dict exists $stitched $name]} {
    incr unstitched
  }
}
if {$unstitched} {
  error "scan stitch: $unstitched scan flops are on no chain"
}
global_connect

# REPORT
set lengths {}
foreach record $chain_records {
  lappend lengths [dict get $record length]
}
set length_min [tcl::mathfunc::min {*}$lengths]
set length_max [tcl::mathfunc::max {*}$lengths]
set length_spread [expr {100.0 * ($length_max - $length_min) / $length_min}]
puts "scan stitch: [llength $chains] chains of [join $lengths { }] flops, spread [format %.2f $length_spread]%"
puts "scan stitch: $lockup_total lockup latches, [format %.0f $wire_total] um of chain wire between flops"

# CHAIN FILE
proc scan_json {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc scan_json_object {record} {
  set fields {}
  dict for {key value} $record {
    lappend fields "[scan_json $key]: [scan_json $value]"
  }
  return "{[join $fields {, }]}"
}

file mkdir [file dirname $scan_chain_file]
set channel [open $scan_chain_file w]
puts $channel "{\"design\": [scan_json [$scan_block getName]],"
puts $channel " \"shift_period_ns\": 50, \"group_offset_ns\": 6,"
puts $channel " \"group_flops\": {\"0\": [dict get $group_counts 0], \"1\": [dict get $group_counts 1],\
  \"2\": [dict get $group_counts 2], \"3\": [dict get $group_counts 3]},"
puts $channel " \"chains\": \["
set separator ""
foreach record $chain_records {
  set lockup_json {}
  foreach lockup [dict get $record lockups] {
    lappend lockup_json [scan_json_object $lockup]
  }
  puts $channel "$separator  {\"index\": [dict get $record index],\
    \"scan_in\": [scan_json [dict get $record scan_in]],\
    \"scan_out\": [scan_json [dict get $record scan_out]],\
    \"groups\": \[[join [dict get $record groups] {, }]\],\
    \"length\": [dict get $record length],\
    \"lockups\": \[[join $lockup_json {, }]\],"
  puts $channel "   \"elements\": \["
  set element_json {}
  foreach element [dict get $record elements] {
    lappend element_json "    [scan_json_object $element]"
  }
  puts $channel [join $element_json ",\n"]
  puts $channel "   \]}"
  set separator ","
}
puts $channel " \]}"
close $channel
puts "scan stitch: chain description in $scan_chain_file"
