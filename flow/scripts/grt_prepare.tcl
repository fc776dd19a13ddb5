# before global routing: each corner in a mode of its own, and the hold repair's option of the memory
# tap trial where the build asks for it (GRT_HOLD_MISSED_ONLY=1 on make's command line, which
# tools.mk turns into the hook GRT_HOLD_HOOK)
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
source $::env(FLOW_SCRIPTS)/grt_hold_option.tcl
