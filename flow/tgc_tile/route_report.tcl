# Timing after global route and its repairs, at each corner

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  utl::info FLW 990 [format "Global route, %s corner: setup %.3f ns, TNS %.3f ns, hold %.3f ns." $corner $setup $tns $hold]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
