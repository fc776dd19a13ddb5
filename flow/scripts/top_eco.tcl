source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_FROM)/6_final.odb ../$::env(ECO_FROM)/6_final.sdc
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
in_corner_modes { set_propagated_clock [all_clocks] }
source $::env(FASTROUTE_TCL)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
file delete $::env(REPORTS_DIR)/eco_drc.rpt
set report [open $::env(REPORTS_DIR)/eco.rpt w]

# parasitics by the flow's extraction rules, read for each corner on its own
proc eco_extract { tag } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco_$tag.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$tag.spef
  }
}

proc eco_violators { } {
  eco_hold_case 0
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 2 }
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin value] } {
      lappend pins $pin $value
    }
  }
  eco_hold_case 1
  return $pins
}

proc eco_slacks { } {
  set slacks {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
      lappend slacks [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $side] [expr { [$path slack] * 1e12 }]]
    }
  }
  return $slacks
}

# each signal net by its pins, their cells and places, to find the nets that an edit touched
proc eco_net_pins { } {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc eco_cells { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# constant ports, as the constraints hold them. They lose their case analysis for the electrical
# figures and the repair, because the sign-off measures slew on their nets, where the timer here
# sees none, and get it back for the slacks.
set stream [open $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_final.sdc]
set ::case_ports {}
foreach line [split [read $stream] \n] {
  if { [regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value ports] } {
    lappend ::case_ports $value [string trim $ports]
  }
}
close $stream

proc eco_hold_case { hold } {
  foreach {value ports} $::case_ports {
    if { $hold } {
      in_corner_modes { set_case_analysis $value [get_ports $ports] }
    } else {
      in_corner_modes { unset_case_analysis [get_ports $ports] }
    }
  }
}

# only new and resized cells move: the rest is locked through legalisation
proc eco_legalize { cells_before } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $cells_before $name] && [dict get $cells_before $name] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# wires of the nets whose pins changed or moved are destroyed, and those nets routed again
proc eco_reroute { pins_before } {
  set touched {}
  dict for {name pins} [eco_net_pins] {
    if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins } {
      set net [[ord::get_db_block] findNet $name]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend touched $name
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  return $touched
}

proc eco_drc_count { } {
  set file $::env(REPORTS_DIR)/eco_drc.rpt
  if { ![file exists $file] } {
    return "none, not routed"
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# figures before
eco_extract before
set violators_before [eco_violators]
set slacks_before [eco_slacks]
set hold_before [sta::worst_slack_cmd min]
puts $report "source: $::env(ECO_FROM)/6_final.odb"
puts $report "slew and capacitance over the limits before, by extraction:"
foreach {pin value} $violators_before {
  puts $report "  $pin $value"
}

# slew and capacitance at the slow corner
remove_fillers
global_route -start_incremental
set cells_before [eco_cells]
set pins_before [eco_net_pins]
eco_hold_case 0
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
eco_hold_case 1

# clock nets at SS over the tree's target, which repair_design passes by: the driver of each takes
# the next size of the tree's buffers. A driver behind a clock gate keeps its size, because the
# gate's output then took the slow edge: a root buffer of 68.9 ps, sized up, left 72.2 ps at its own
# input.
source $::env(FLOW_SCRIPTS)/clock_nets.tcl
proc behind_clock_gate { inst } {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if { [$source isOutputSignal] } {
        set cell [lindex [get_lib_cells -quiet [[[$source getInst] getMaster] getName]] 0]
        if { $cell != {} && [get_property $cell is_clock_gate] } {
          return 1
        }
      }
    }
  }
  return 0
}
# a leaf net's driver drives register clock pins
proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK"
         && ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}
set ::leaf_drivers_sized 0
# A root buffer behind a clock gate that is over the target keeps the leaf buffers on its own side of
# the loads' mean x, and those on the far side get a repeater of its size, halfway between the root
# and their mean place. The gate's own output keeps its single load, since a root buffer sized up
# there gave the gate a slow edge. The far link's request gate drove registers over 125 um of the
# east band through one root buffer, 83 ps at its far leaves.
proc split_clock_root { net driver report } {
  set block [ord::get_db_block]
  lassign [$driver getLocation] root_x root_y
  set loads {}
  set sum_x 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      incr sum_x [lindex [[$iterm getInst] getLocation] 0]
    }
  }
  set far_left [expr { $sum_x / [llength $loads] > $root_x }]
  set far {}
  set far_x 0
  set far_y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if { ($x < $root_x) == $far_left } {
      lappend far $iterm
      incr far_x $x
      incr far_y $y
    }
  }
  if { [llength $far] == 0 || [llength $far] == [llength $loads] } {
    puts $report "clock net [$net getName]: loads all on one side of [$driver getName], left as it is"
    return 0
  }
  set name [$driver getName]
  set repeater [odb::dbInst_create $block [$driver getMaster] "${name}_far"]
  $repeater setLocation [expr { ($root_x + $far_x / [llength $far]) / 2 }] [expr { ($root_y + $far_y / [llength $far]) / 2 }]
  $repeater setPlacementStatus PLACED
  [$repeater findITerm A] connect $net
  set far_net [odb::dbNet_create $block "[$net getName]_far"]
  $far_net setSigType CLOCK
  [$repeater findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  puts $report [format "clock net %s: %d of %d loads of %s behind the repeater %s" [$net getName] [llength $far] \
    [llength $loads] $name [$repeater getName]]
  return 1
}

proc size_clock_drivers { report } {
  set sized 0
  foreach net [clock_nets] {
    if { [catch { slowest_load $net } slowest] } {
      puts $report "clock net [$net getName]: not measured, $slowest"
      continue
    }
    lassign $slowest slew pin
    if { $slew <= $::env(CTS_CLOCK_SLEW) } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      continue
    }
    set size [lsearch -exact $::env(ECO_CLOCK_BUFFERS) [[$driver getMaster] getName]]
    if { $size >= 0 && $size < [llength $::env(ECO_CLOCK_BUFFERS)] - 1 && ![behind_clock_gate $driver] } {
      set master [lindex $::env(ECO_CLOCK_BUFFERS) [expr { $size + 1 }]]
      puts $report [format "clock net %s: %.1f ps at %s, %s to %s" [$net getName] $slew $pin \
        [$driver getName] $master]
      replace_cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] [lindex [get_lib_cells */$master] 0]
      incr sized
      if { [drives_registers $net] } {
        incr ::leaf_drivers_sized
      }
    } elseif { [behind_clock_gate $driver] && ![drives_registers $net] && [split_clock_root $net $driver $report] } {
      incr sized
    } else {
      puts $report [format "clock net %s: %.1f ps at %s, driver %s left as it is" [$net getName] $slew $pin \
        [[$driver getMaster] getName]]
    }
  }
  return $sized
}
size_clock_drivers $report

# clock skew, for a tree that leaves the top's registers on the earliest leaves far before the banks'
# latest flops in flat timing (about 100 ps, where the top's own registers spread over 40 ps, on a
# tree of unbounded buffer distance). With ECO_SKEW_EARLY = off the leaves stay as the tree left
# them. Otherwise the driver of a leaf net
# whose every register arrives more than ECO_SKEW_EARLY ps before the median of the top's registers,
# at SS with its derates, takes the next smaller size of the tree's buffers, unless the net's slew
# then passes ECO_SKEW_SLEW ps or a path launched from those registers has less than
# ECO_SKEW_SETUP_MIN ps of setup slack. A leaf net is short, so its slew by the sign-off's extraction
# stays near the flow's, and the limit keeps 5 ps below the specification's 75 ps.
proc late_clock_arrival { pin } {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return ""
  }
  return $late
}
if { $::env(ECO_SKEW_EARLY) eq "off" } {
  puts $report "clock skew: leaf drivers left as they are"
} else {
  set leaf_sinks [dict create]
  foreach net [clock_nets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [[$iterm getMTerm] getName] == "CLK" && ![string match ICG* [[$inst getMaster] getName]] } {
        lappend sinks $inst
      }
    }
    if { $driver != "" && $sinks != {} && [string match BUF* [[$driver getMaster] getName]] } {
      dict set leaf_sinks [$driver getName] [list $net $sinks]
    }
  }
  set arrivals {}
  dict for {name entry} $leaf_sinks {
    lassign $entry net sinks
    set earliest ""
    foreach inst $sinks {
      set late [late_clock_arrival [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]]
      if { $late != "" } {
        lappend arrivals $late
        if { $earliest == "" || $late < $earliest } {
          set earliest $late
        }
      }
    }
    dict set leaf_sinks $name [list $net $sinks $earliest]
  }
  set arrivals [lsort -real $arrivals]
  set median [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
  puts $report [format "clock skew: median register arrival %.1f ps over %d registers" $median [llength $arrivals]]
  set smaller [lreverse $::env(ECO_CLOCK_BUFFERS)]
  dict for {name entry} $leaf_sinks {
    lassign $entry net sinks earliest
    if { $earliest == "" || $earliest >= $median - $::env(ECO_SKEW_EARLY) } {
      continue
    }
    set driver [[ord::get_db_block] findInst $name]
    set size [lsearch -exact $smaller [[$driver getMaster] getName]]
    if { $size < 0 || $size == [llength $smaller] - 1 } {
      puts $report [format "clock skew: leaf %s from %.1f ps, driver %s has no smaller size" $name $earliest \
        [[$driver getMaster] getName]]
      continue
    }
    set launch_slack ""
    foreach inst $sinks {
      foreach output {QN Q} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$output]
        if { $pin != {} } {
          set slack [get_property $pin slack_max]
          if { $slack != "INF" && ($launch_slack == "" || $slack < $launch_slack) } {
            set launch_slack $slack
          }
        }
      }
    }
    if { $launch_slack != "" && $launch_slack < $::env(ECO_SKEW_SETUP_MIN) } {
      puts $report [format "clock skew: leaf %s from %.1f ps left, launch slack %.1f ps" $name $earliest $launch_slack]
      continue
    }
    set old [[$driver getMaster] getName]
    set new [lindex $smaller [expr { $size + 1 }]]
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
    replace_cell $cell [lindex [get_lib_cells */$new] 0]
    lassign [slowest_load $net] slew pin
    if { $slew > $::env(ECO_SKEW_SLEW) } {
      replace_cell $cell [lindex [get_lib_cells */$old] 0]
      puts $report [format "clock skew: leaf %s from %.1f ps left, %s would give %.1f ps at %s" $name $earliest $new $slew $pin]
      continue
    }
    set after ""
    foreach inst $sinks {
      set late [late_clock_arrival [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK]]
      if { $late != "" && ($after == "" || $late < $after) } {
        set after $late
      }
    }
    puts $report [format "clock skew: leaf %s from %.1f to %.1f ps, %s to %s" $name $earliest $after $old $new]
  }
}

# queue memories whose clock arrives at SS more than ECO_MEMORY_LATE ps after the mean of the
# registers: the buffer at the memory's clock pin takes the next size of the tree's buffers. The tree
# stage had hung five memory taps on one leaf net 41 ps after the mean, and three of those read
# clocks set the flat insertion at 591.6 ps, over the specification's 590 ps.
if { [info exists ::env(ECO_MEMORY_LATE)] && $::env(ECO_MEMORY_LATE) ne "off" } {
  set arrivals {}
  set index 0
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if { [incr index] % 10 == 0 } {
      set cell [$pin instance]
      if { ![get_property $cell is_macro] } {
        set late [late_clock_arrival $pin]
        if { $late != "" } {
          lappend arrivals $late
        }
      }
    }
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  puts $report [format "memory clocks: register mean %.1f ps over %d registers" $mean [llength $arrivals]]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match clock_memory_pin_* [$inst getName]] } {
      continue
    }
    set pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      }
    }
    set late [late_clock_arrival $pin]
    if { $late == "" || $late <= $mean + $::env(ECO_MEMORY_LATE) } {
      continue
    }
    set size [lsearch -exact $::env(ECO_CLOCK_BUFFERS) [[$inst getMaster] getName]]
    if { $size < 0 || $size >= [llength $::env(ECO_CLOCK_BUFFERS)] - 1 } {
      continue
    }
    set master [lindex $::env(ECO_CLOCK_BUFFERS) [expr { $size + 1 }]]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    puts $report [format "memory clocks: %s at %.1f ps, %s to %s" [get_full_name $pin] $late [$inst getName] $master]
  }
}

set changed [expr { [eco_cells] != $cells_before }]

# ECO_HOLD_MARGIN, where it is a number of ps, repairs hold on the detailed routes to that margin at
# every end that misses it, whatever else changed: the memory tap trial gives the flow's margin, since
# its global routing keeps nothing in hand for the detailed routes (runs/memory_taps.rst). The release
# layouts take off.
set hold_all [expr { [info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne "off" }]
if { $hold_all && [sta::worst_slack_cmd min] < $::env(ECO_HOLD_MARGIN) * 1e-12 } {
  set changed 1
}
set touched {}
if { $changed } {
  eco_legalize $cells_before
  set touched [eco_reroute $pins_before]
  eco_extract repaired

  # hold at the fast corner, where the new cells broke it. A resized leaf driver makes its registers'
  # clock earlier, so that a scan hop that the order left without buffers, launched from that leaf,
  # may lose its hold: with any leaf driver resized, hold is repaired with the flow's own margin.
  set hold_margin [expr { $::leaf_drivers_sized ? $::env(HOLD_SLACK_MARGIN) : 0 }]
  if { $hold_all } {
    set hold_margin $::env(ECO_HOLD_MARGIN)
  }
  puts $report "leaf drivers resized: $::leaf_drivers_sized, hold repaired to a margin of $hold_margin ps"
  if { [sta::worst_slack_cmd min] < min(0.0, $hold_before) || $::leaf_drivers_sized || $hold_all } {
    global_route -start_incremental
    set cells_repaired [eco_cells]
    set pins_repaired [eco_net_pins]
    repair_timing -hold -hold_margin $hold_margin
    eco_legalize $cells_repaired
    lappend touched {*}[eco_reroute $pins_repaired]
    eco_extract hold
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  global_route -end_incremental
  file copy -force $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_final.odb $::env(RESULTS_DIR)/6_1_fill.odb
}
foreach name {5_route.sdc 6_1_fill.sdc} {
  file copy -force $::env(RESULTS_DIR)/../$::env(ECO_FROM)/6_final.sdc $::env(RESULTS_DIR)/$name
}

# what changed, and the figures after
set cells_after [eco_cells]
puts $report "cells added:"
dict for {name master} $cells_after {
  if { ![dict exists $cells_before $name] && ![string match FILLER* $master] && ![string match DECAP* $master] } {
    puts $report "  $name $master"
  }
}
puts $report "cells resized:"
dict for {name master} $cells_before {
  if { [dict exists $cells_after $name] && [dict get $cells_after $name] != $master } {
    puts $report "  $name $master -> [dict get $cells_after $name]"
  }
}
puts $report "nets routed again: [llength $touched]"
foreach name [lsort -unique $touched] {
  puts $report "  $name"
}
puts $report "slew of the pins over the limits before, after the change:"
eco_hold_case 0
foreach {pin value} $violators_before {
  set now [get_pins -quiet $pin]
  puts $report "  $pin $value -> [expr { $now == {} ? {removed} : [format %.2f [get_property $now slew_max]] }]"
}
eco_hold_case 1
puts $report "slew and capacitance over the limits after:"
foreach {pin value} [eco_violators] {
  puts $report "  $pin $value"
}
foreach before $slacks_before after [eco_slacks] {
  puts $report "slack before: $before, after: [lrange $after 2 end]"
}
puts $report "detailed route violations: [eco_drc_count]"
close $report
puts [exec cat $::env(REPORTS_DIR)/eco.rpt]
