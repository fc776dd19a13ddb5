# the extracted parasitics are read for each corner on its own: read once for all corners, the fast
# corner's hold came out 6 ps off the sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc corner_slacks { corner side } {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set slack [$path slack]
    set total [expr { $total + $slack }]
    incr failing
  }
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [list [expr { [$path slack] * 1e12 }] [expr { $total * 1e9 }] $failing]
}

# slack and clock latency at each corner, and the slowest edge on any clock input pin
set slew 0.0
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin is_clock] && [get_property $pin direction] == "input" } {
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
}
set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  lassign [corner_slacks $corner max] setup setup_total setup_failing
  lassign [corner_slacks $corner min] hold hold_total hold_failing
  puts $report [format "%s: setup WNS %.1f ps, TNS %.3f ns (%d ends); hold WNS %.1f ps, TNS %.3f ns (%d ends)" \
    $corner $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
  with_output_to_variable latency { report_clock_latency -corner $corner -digits 1 }
  puts $report $latency
}
puts $report [format "clock slew at most %.1f ps on any clock input pin" $slew]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]

foreach corner $::env(CORNERS) {
  report_clock_skew -corner $corner
  report_clock_skew -corner $corner -hold
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap} -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
