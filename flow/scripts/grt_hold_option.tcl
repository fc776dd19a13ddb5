# the hold repair of global routing keeps nothing in hand at ends that already meet the margin, where
# the build gives the hook for it; without one the repair runs as the flow sets it
if { [info exists ::env(GRT_HOLD_HOOK)] && $::env(GRT_HOLD_HOOK) != "" } {
  source $::env(GRT_HOLD_HOOK)
}
