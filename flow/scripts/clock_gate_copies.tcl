# A clock gate with more registers than the limit is copied, and its registers are shared among the
# copies by location, each copy standing amid its own share. Behind one gate of 256 registers over
# 66 um, a single buffer drove nine leaf buffers, and the farthest saw 65.3 ps at SS. Each copy takes
# the gate's clock, enable and test enable, so it switches exactly as the gate does.
proc copy_clock_gates { limit } {
  set block [ord::get_db_block]
  set copies 0
  set gates 0
  set is_gate [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![dict exists $is_gate $master] } {
      set cell [lindex [get_lib_cells -quiet $master] 0]
      dict set is_gate $master [expr { $cell != {} && [get_property $cell is_clock_gate] }]
    }
    if { ![dict get $is_gate $master] } {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    set net [$output getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if { [llength $sinks] <= $limit } {
      continue
    }
    incr gates
    set groups [split_by_location $sinks [expr { ([llength $sinks] + $limit - 1) / $limit }]]
    set index 0
    foreach group $groups {
      if { $index == 0 } {
        set gate $inst
        set gate_net $net
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
        set gate_net [odb::dbNet_create $block "[$net getName]_copy$index"]
        $gate_net setSigType [$net getSigType]
        foreach iterm [$inst getITerms] {
          set input_net [$iterm getNet]
          if { ![$iterm isInputSignal] || $input_net == "NULL" } {
            continue
          }
          set kept [$input_net isDoNotTouch]
          $input_net setDoNotTouch 0
          [$gate findITerm [[$iterm getMTerm] getName]] connect $input_net
          $input_net setDoNotTouch $kept
        }
        [$gate findITerm [[$output getMTerm] getName]] connect $gate_net
        incr copies
      }
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry iterm sink_x sink_y
        if { $index > 0 } {
          $iterm disconnect
          $iterm connect $gate_net
        }
        incr x $sink_x
        incr y $sink_y
      }
      $gate setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: $gates over $limit registers, $copies copies"
}
