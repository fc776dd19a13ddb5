# Setup is timed at the slow corner with its derates and hold at the fast corner with its own, as the
# sign-off reads the constraints once for each corner. The session's constraints are copied into a
# mode for each corner. The first new mode takes over the session's mode with its corners, so the
# hold mode keeps the fast corner and the setup mode gets a slow corner of its own; the slow corner
# left in the hold mode has the lower late derates and never sets the worst setup slack.
#
# The port budgets refer to the register whose clock arrives nearest the mean. With both corners
# loaded, the constraints pick one register for both; the sign-off, which loads one corner at a time,
# picks one at each corner. Each mode's copy therefore takes the register nearest the mean at its own
# corner, measured with that corner's derates: the hold mode the fast corner's, the setup mode the
# slow corner's. The session's own derates are the slow corner's, which it keeps.
proc corner_reference_pins { } {
  set picks [dict create]
  set arrivals [dict create]
  foreach {scene derates} [list fast $::env(GRADE_DERATE_FF) slow $::env(GRADE_DERATE_SS)] {
    unset_timing_derate
    source $derates
    foreach clock [all_clocks] {
      set name [get_name $clock]
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if { [get_property $cell is_macro] || [get_property [get_property $cell liberty_cell] is_clock_gate] } {
          continue
        }
        with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
        if { [regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
          dict set arrivals $name $scene [get_full_name $pin] [expr { ($early + $late) / 2 }]
        }
      }
    }
  }
  dict for {name scenes} $arrivals {
    dict for {scene pins} $scenes {
      set mean [expr { [tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins] }]
      set ranked {}
      dict for {pin time} $pins {
        lappend ranked [list [expr { abs($time - $mean) }] $pin]
      }
      dict set picks $name $scene [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
    }
  }
  return $picks
}

# a copy of the constraints with each clock's reference register taken from the corner's picks
proc corner_copy { source target picks corner } {
  set stream [open $source]
  set lines [split [read $stream] \n]
  close $stream
  set out {}
  set changed 0
  foreach line $lines {
    if { [regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
         && [dict exists $picks $clock $corner]
         && [regexp -indices {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin] } {
      set line [string replace $line {*}$pin [dict get $picks $clock $corner]]
      incr changed
    }
    lappend out $line
  }
  set stream [open $target w]
  puts -nonewline $stream [join $out \n]
  close $stream
  return $changed
}

proc corner_modes { } {
  if { [llength [get_modes]] > 1 } {
    return
  }
  set copy $::env(OBJECTS_DIR)/corner_modes.sdc
  write_sdc $copy
  set stream [open $copy]
  set referred [string match "*-reference_pin*" [read $stream]]
  close $stream
  set picks [expr { $referred ? [corner_reference_pins] : {} }]
  dict for {clock corners} $picks {
    dict for {corner pin} $corners {
      puts "port budgets: $clock refers to $pin at the $corner corner"
    }
  }
  set copies {}
  foreach {mode corner} {hold fast setup slow} {
    set target $::env(OBJECTS_DIR)/corner_modes_$mode.sdc
    corner_copy $copy $target $picks $corner
    dict set copies $mode $target
  }
  read_sdc -mode hold [dict get $copies hold]
  set_mode hold
  unset_timing_derate
  source $::env(GRADE_DERATE_FF)
  read_sdc -mode setup [dict get $copies setup]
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
