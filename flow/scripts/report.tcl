proc report_stage {stage} {
  set file $::env(STAGE_DIR)/$stage.timing.rpt
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "timing %s: setup WNS %.3f ns, TNS %.2f ns" $stage $worst $total]

  report_tns > $file
  report_wns >> $file
  report_checks -path_delay max -format end -group_path_count 30 >> $file
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 10 \
      -endpoint_path_count 1 -fields {slew cap fanout input_pins} -digits 3 >> $file
  }
  report_checks -path_delay max -path_group asynchronous -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
