source flow/kit.tcl
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
read_db $build/$stage.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

check_setup -verbose > $build/${stage}_${mode}_check.rpt
report_checks -path_delay max -group_path_count 5 -format end > $build/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/${stage}_${mode}_hold.rpt
report_worst_slack -max > $build/${stage}_${mode}_wns.rpt
report_worst_slack -min >> $build/${stage}_${mode}_wns.rpt
report_tns -max >> $build/${stage}_${mode}_wns.rpt

stage_hook modes
