# One corner's figures, for a session that has only that corner loaded: setup at ss, hold at ff. At the top, a
# session with both corners gives the lane clocks, which are generated at the lane gates, a latency that mixes the
# corners, and reads misses into and out of the lanes that sign-off, one corner at a time, does not see.
proc report_corner_timing {stage corner} {
  set_ocv_derates
  set check [expr {$corner eq "ff" ? "min" : "max"}]
  set kind [expr {$corner eq "ff" ? "hold" : "setup"}]
  report_checks -path_delay $check -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
    > [report_file ${stage}_${corner}_timing.rpt]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $check]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
  set line [format "%s %s_wns_%s %.1f %s_tns_%s %.1f (%s alone)" $stage $kind $corner $wns $kind $corner $tns $corner]
  puts "TIMING $line"
  set channel [open [report_file ${stage}_${corner}_summary.txt] w]
  puts $channel $line
  close $channel
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file ${stage}_${corner}_drv.rpt]
}

# A hold session has FF alone, so the resizer's guard against setup misses sees FF delays, where every path has room
# to spare. In the fifth pass that session put hold buffers on paths that then missed setup at SS by up to 372.6 ps
# (u_lane1 out_valid to enable_copy9_r17), and on the clock stage of the fixes setup at SS went from -77.6 to
# -145.1 ps through three hold buffers at head_valid[3]. Late data cell delays are therefore scaled while hold is
# repaired, so that the guard reads setup nearer the SS figure. On the sixth pass's 4_clock_setup at FF, a scale of
# 1.8 read a worst setup slack of -2.1 ps, 2.0 read -87.1 ps (161 endpoints) and 2.2 read -172.0 ps, where SS alone
# read -77.6 ps; 2.0 is used. Clock paths keep their FF delays, so skew stays about half its SS size, and a path
# whose capture clock comes early reads better than it is at SS (head_valid[3] to lane_copy_u_lane2_advance_r0:
# +110.4 ps at 1.8, 104 ps of skew at SS against 64 at FF); the repair therefore leaves setup_guard ps of this slack
# on every path that it delays.
set setup_guard 30
proc set_slow_data_derate {} {
  set_timing_derate -late -data 2.0 -cell_delay
}
