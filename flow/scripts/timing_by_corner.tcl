# Worst and total slack at each corner, setup and hold, in the session's unit

proc report_timing_by_corner {} {
  foreach name [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $name $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $name $side]]
      puts [format "TIMING %s %s worst %.1f total %.1f" $name $check $worst $total]
    }
  }
}
