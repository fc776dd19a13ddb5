# clock nets: from the source of each clock through buffers, inverters and clock gates. The timer's
# is_clock marks no pin behind a clock gate, so the nets there are found by tracing.
proc clock_nets { } {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
        lappend queue [$bterm getNet]
      }
    }
  }
  set passes [dict create]
  set nets [dict create]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $nets [$net getName]] } {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![dict exists $passes $master] } {
        set cell [lindex [get_lib_cells -quiet $master] 0]
        dict set passes $master [expr { $cell != {} && ([get_property $cell is_buffer]
          || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]) }]
      }
      if { [dict get $passes $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# the slowest edge at the loads of a net, which the slow corner sets, and the pin that takes it
proc slowest_load { net } {
  set slowest {0.0 none}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if { $slew > [lindex $slowest 0] } {
        set slowest [list $slew [get_full_name $pin]]
      }
    }
  }
  return $slowest
}
