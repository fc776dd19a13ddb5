source $::env(FLOW_SCRIPTS)/corner_modes.tcl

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

source $::env(FLOW_SCRIPTS)/clock_nets.tcl

# the slowest edge of each clock net against the flow's target and the specification's limit
set limit 75.0
set slowest {0.0 none}
set over_target 0
set over_limit 0
set nets [clock_nets]
foreach net $nets {
  set load [slowest_load $net]
  if { [lindex $load 0] > [lindex $slowest 0] } {
    set slowest $load
  }
  if { [lindex $load 0] > $::env(CTS_CLOCK_SLEW) } {
    incr over_target
  }
  if { [lindex $load 0] > $limit } {
    incr over_limit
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
puts $report [format "clock slew at most %.1f ps on any clock input pin (%s)" {*}$slowest]
puts $report [format "clock nets over %s ps: %d, over %.0f ps: %d, of %d" $::env(CTS_CLOCK_SLEW) $over_target $limit \
  $over_limit [llength $nets]]
close $report
puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]

foreach corner $::env(CORNERS) {
  report_clock_skew -corner $corner
  report_clock_skew -corner $corner -hold
  report_checks -path_delay max -corner $corner -group_path_count 3 -fields {slew cap} -digits 1
  report_checks -path_delay min -corner $corner -group_path_count 3 -fields {slew cap} -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
