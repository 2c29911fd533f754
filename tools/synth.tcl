lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}

set_thread_count $threads

# LIBRARIES
# The cell library comes first because it sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro $macros {
  if {[file exists $platform/$macro.lef]} {
    read_lef $platform/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}

# CELLS KEPT OUT
# Scan flops come in by the swap after the floorplan, latches only as lockups at stitching.
# Clock gates without a test input, delay cells, tri-states and physical cells never belong in the logic.
set_dont_use {
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}

# REGISTERS
# Registers keep their names and their polarity, so the checks against the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# For the size table by unit (doc/plan.rst, "Cell count"), SYNTH_BY_UNIT keeps the module
# hierarchy, with the cells shared across a border at the top.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all -across
}

# The build's defines (SYNTH_DEFINES, NAME=VALUE words) come from its design JSON.
set define_args {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend define_args -define $define
  }
}
if {![llength $define_args]} {
  error "synthesis: SYNTH_DEFINES is empty, so the build's channel count is unknown"
}
read_rtl -top sdvmux {*}$define_args $rtl_files
link_design sdvmux
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# REPORTS
file mkdir $out_dir/reports
report_cell_usage -flat > $out_dir/reports/cells.txt
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  report_cell_usage > $out_dir/reports/cells_by_module.txt
}
report_design_area > $out_dir/reports/area.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/reports/timing.txt
report_wns > $out_dir/reports/wns.txt

write_netlist -flat $out_dir/sdvmux.v
write_register_record -flat $out_dir/registers.txt
