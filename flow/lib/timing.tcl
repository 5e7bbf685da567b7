# Stage timing: setup at SS, hold at FF, with 5% OCV

proc set_ocv_derates {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

proc report_stage_timing {stage} {
  set_ocv_derates
  set path_file [report_file ${stage}_timing.rpt]

  report_checks -path_delay max -scenes ss -group_path_count 10 -fields {fanout capacitance slew} \
    -digits 1 > $path_file
  report_checks -path_delay min -scenes ff -group_path_count 10 -fields {fanout capacitance slew} \
    -digits 1 >> $path_file

  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]
  set line [format "%s setup_wns_ss %.1f setup_tns_ss %.1f hold_wns_ff %.1f hold_tns_ff %.1f" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
  puts "TIMING $line"
  set channel [open [report_file ${stage}_summary.txt] w]
  puts $channel $line
  close $channel

  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_drv.rpt]
}
