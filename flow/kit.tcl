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

# SLOW CORNER LIBRARIES
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $macro_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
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
