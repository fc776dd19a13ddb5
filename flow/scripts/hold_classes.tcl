# hold buffers of a stage by the class of the paths that they delay
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_STAGE).odb $::env(HOLD_STAGE).sdc
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
set spef $::env(RESULTS_DIR)/$::env(HOLD_STAGE).spef
if { [file exists $spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
proc is_hold_buffer { inst } {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# the pins beyond a chain of hold buffers
proc chain_loads { inst } {
  set net [[$inst findITerm Y] getNet]
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_hold_buffer [$iterm getInst]] } {
      lappend loads {*}[chain_loads [$iterm getInst]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# the worst hold path through a load pin, by its start and end
proc load_path { load } {
  if { [string match *dbBTerm* $load] } {
    set pin [get_ports [$load getName]]
  } else {
    set pin [get_pins [string map {[ \\[ ] \\]} [[$load getInst] getName]]/[[$load getMTerm] getName]]
  }
  set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1] 0]
  if { $path == "" } {
    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
  }
  if { $path == "" } {
    return {}
  }
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc pin_master { name } {
  set parts [split $name /]
  if { [llength $parts] < 2 } {
    return PORT
  }
  set inst [[ord::get_db_block] findInst [join [lrange $parts 0 end-1] /]]
  return [expr { $inst == "NULL" ? "" : [[$inst getMaster] getName] }]
}

proc path_class { start end } {
  set start_master [pin_master $start]
  set end_master [pin_master $end]
  if { [regexp {/SI$|/scan_in\[[0-9]+\]$|^scan_out} $end] } {
    return scan
  }
  if { [string match fake* $start_master] || [string match fake* $end_master] } {
    return memories
  }
  if { $start_master == "PORT" } {
    return "port inputs"
  }
  if { $start_master == "vmu_bank" || $end_master == "vmu_bank" } {
    return "bank boundary"
  }
  if { [string match u_link* $start] || [string match u_link* $end] } {
    return "far-bank link"
  }
  return [expr { $::env(DESIGN_NAME) == "vmu_bank" ? "internal" : "rest" }]
}

set counts [dict create]
set examples [dict create]
set classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if { ![is_hold_buffer $inst] } {
    continue
  }
  incr total
  set class ""
  foreach load [chain_loads $inst] {
    set key [expr { [string match *dbBTerm* $load] ? [$load getName] : "[[$load getInst] getName]/[[$load getMTerm] getName]" }]
    if { ![dict exists $classes $key] } {
      set path [load_path $load]
      dict set classes $key [expr { $path == {} ? "unconstrained" : [path_class {*}$path] }]
    }
    set class [dict get $classes $key]
    if { $class != "unconstrained" } {
      break
    }
  }
  dict incr counts $class
  dict lappend examples $class [$inst getName]
}

set report [open $::env(HOLD_REPORT) w]
puts $report "hold buffers in $::env(HOLD_STAGE): $total"
foreach class [lsort [dict keys $counts]] {
  puts $report [format "  %-16s %6d" $class [dict get $counts $class]]
}
close $report
puts [exec cat $::env(HOLD_REPORT)]

# the worst hold paths through the buffers of the largest class
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set pins {}
foreach name [lrange [dict get $examples $largest] 0 199] {
  lappend pins [get_pins $name/Y]
}
report_checks -path_delay min -corner fast -through $pins -group_path_count 2 -format full_clock_expanded -digits 1 \
  -fields {slew cap} >> $::env(HOLD_REPORT)
