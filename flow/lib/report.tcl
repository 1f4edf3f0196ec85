# worst slack and total negative slack of each loaded corner, beside the stage summary
proc report_corners {stage} {
  global build_dir
  set stream [open $build_dir/reports/${stage}_corners.rpt w]
  foreach name [sta::scenes] {
    foreach {check side} {setup max hold min} {
      puts $stream [format "%-3s %-5s worst %8.1f ps  total negative %10.1f ps" $name $check \
        [sta::worst_slack -scene $name -$side] [sta::total_negative_slack -scene $name -$side]]
    }
  }
  close $stream
  puts [exec cat $build_dir/reports/${stage}_corners.rpt]
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $build_dir/reports/${stage}_hold.rpt
}
