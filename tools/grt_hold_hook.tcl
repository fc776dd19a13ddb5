# laypnr: the hold repair at global routing takes -hold_missed_only, with which it keeps nothing in
# hand at ends that already meet the hold margin. Sourced before global routing where the build asks
# for it (GRT_HOLD_MISSED_ONLY=1), by wrapping the flow's repair helper for that stage alone.
if { [info commands ::repair_timing_helper_base] == "" } {
  rename ::repair_timing_helper ::repair_timing_helper_base
  proc ::repair_timing_helper { args } {
    ::repair_timing_helper_base {*}$args -hold_missed_only
  }
}
