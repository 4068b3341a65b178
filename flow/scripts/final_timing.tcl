source $::env(FLOW_DIR)/scripts/load_corners.tcl
set ::clock_tree_built 1
load_stage 6_final
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/6_final_$corner.spef
}
set mode [lindex [split [file tail $::env(SDC_FILE)] .] 1]
report_corners final_$mode

set report $::env(STAGE_DIR)/6_final.$mode.timing.rpt
report_checks -path_delay max -format end -group_path_count 20 > $report
report_checks -path_delay min -format end -group_path_count 20 >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set report $::env(STAGE_DIR)/6_final.$mode.sram_hold.rpt
close [open $report w]
foreach sram [find_insts RM_IHPSG13_1P_512x64*] {
  report_checks -path_delay min -to [get_pins [$sram getName]/A_*] -format end \
    -group_path_count 200 -endpoint_path_count 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
