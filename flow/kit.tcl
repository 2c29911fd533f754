set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(FLOW_BUILD)
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

set_thread_count $::env(FLOW_THREADS)

# LEF VIEWS
# The platform's technology and cell views, which the sign-off reads too; a macro's own view
# comes from the platform where it has one, else from the kit.
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
  if {[file exists $platform/lef/$master.lef]} {
    lappend lef_files $platform/lef/$master.lef
  } else {
    lappend lef_files $kit/sg13g2_sram/lef/$master.lef
  }
}

# LIBRARIES
# The slow corner, except in a session that writes one corner's timing view.
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}

# Cells kept out of repair and buffering, as in synthesis
set flow_dont_use {
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
  sg13g2_sdfbbp_1
}

# Tool settings for a stage, kept apart from the flow
proc stage_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
  }
}

# MODES AND CORNERS
# From the clock tree on, a stage times all three modes at the slow and the fast corner in one
# session. A mode's scenes come before its constraints, because the port budgets read the tree's
# arrival in every scene of their mode. The fast libraries are read last, since until the scenes exist
# the delays come from the library read last.
proc read_fast_corner {} {
  stage_hook corners
  read_liberty $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach master $::macro_masters {
    read_liberty $::kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
}

proc define_mode_scenes {} {
  read_fast_corner
  set slow [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set fast [list $::kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
  foreach master $::macro_masters {
    lappend slow $::kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast $::kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
  }
  set ::clock_tree_built 1
  foreach mode {func shift capture} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow
    define_scene ${mode}_fast -mode $mode -liberty $fast
    read_sdc -mode $mode constraints/$mode.sdc
  }
  set_mode func
}

# Worst and total slack of each scene, setup and hold, into one table
proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-14s %9s %11s %9s %11s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      set scene [sta::find_scene ${mode}_$corner]
      set values {}
      foreach side {max min} {
        lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
        lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      }
      puts $out [format "%-14s %9.3f %11.3f %9.3f %11.3f" ${mode}_$corner {*}$values]
    }
  }
  close $out
  puts [read [set in [open $file]]][close $in]
}

# STAGE NAMES
# Cells that a repair adds take the name of the step that made it, so that the area table can
# tell the steps apart. mark_cells notes the cells present; name_new_cells prefixes the rest.
proc mark_cells {} {
  set ::known_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::known_cells [$inst getName] 1
  }
}

proc name_new_cells {prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::known_cells [$inst getName]]} {
      $inst rename $prefix[$inst getName]
      incr count
    }
  }
  puts "names: $count new cells take the prefix $prefix"
  mark_cells
}

# Hold repair may use the delay cells, which carry three to five buffers' delay in the area of
# two; the logic and the other repairs keep to buffers.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
