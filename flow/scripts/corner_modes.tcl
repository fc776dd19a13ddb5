# Setup is timed at the slow corner with its derates and hold at the fast corner with its own, as the
# sign-off reads the constraints once for each corner. The session's constraints are copied into a
# mode for each corner. The first new mode takes over the session's mode with its corners, so the
# hold mode keeps the fast corner and the setup mode gets a slow corner of its own; the slow corner
# left in the hold mode has the lower late derates and never sets the worst setup slack.
proc corner_modes { } {
  if { [llength [get_modes]] > 1 } {
    return
  }
  set copy $::env(OBJECTS_DIR)/corner_modes.sdc
  write_sdc $copy
  read_sdc -mode hold $copy
  set_mode hold
  unset_timing_derate
  source $::env(GRADE_DERATE_FF)
  read_sdc -mode setup $copy
  define_scene slow -mode setup -liberty $::env(SLOW_LIB_FILES)
  set_mode setup
}

# constraint commands go to the mode of each corner, the setup mode last so that later commands and
# the stage's written constraints stay with it
proc in_corner_modes { script } {
  set modes [lmap mode [get_modes] { get_name $mode }]
  if { [llength $modes] == 1 } {
    uplevel 1 $script
    return
  }
  foreach mode {hold setup} {
    set_mode $mode
    uplevel 1 $script
  }
}

corner_modes
