# memories onto the register tree of the clock that they were taken from. Each gets two buffers of
# its own: one beside a buffer of the tree near the memory, fed from the same net, and one at the
# memory's clock pin, with the long wire between them. Their clock pins have 25 fF and sit up to
# 100 um from the logic: hung on a register leaf net they slowed its edges past the slew limit, and
# a buffer at the pin fed straight from a trunk net slowed the trunk past it.

# the nets and buffers from the root to a leaf buffer, each net with the buffer of the path that it
# feeds
proc clock_path_to_leaf { root leaf } {
  set path {}
  set buffer $leaf
  while { 1 } {
    set net [[$buffer findITerm A] getNet]
    set path [linsert $path 0 [list $net $buffer]]
    if { [$net getName] == [$root getName] } {
      break
    }
    set buffer ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer == "" || ![string match BUF* [[$buffer getMaster] getName]] } {
      break
    }
  }
  return $path
}

# buffers of the tree that drive register clock pins, not clock gates
proc clock_leaf_buffers { root } {
  set leaves {}
  set queue [list $root]
  while { $queue != {} } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" } {
        continue
      }
      lappend queue $output
      foreach load [$output getITerms] {
        if { [$load isInputSignal] && [[$load getMTerm] getName] == "CLK"
             && ![string match ICG* [[[$load getInst] getMaster] getName]] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# rising-edge clock arrival at a pin, midway between early and late, at the setup corner
proc clock_arrival { pin_name } {
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if { ![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 961 "no clock arrival at $pin_name"
  }
  return [expr { ($early + $late) / 2 }]
}

proc make_buffer { name master location } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps {}
set index 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name root_name
  set memory [$block findInst $inst_name]
  set iterm [$memory findITerm $pin_name]
  set root [$block findNet $root_name]
  lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
  set best ""
  foreach leaf [clock_leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 960 "no leaf of the $root_name tree for $inst_name/$pin_name"
  }

  # the pin buffer stands just outside the macro's edge at the pin
  set box [$memory getBBox]
  set master [[ord::get_db] findMaster $::env(CTS_MEMORY_BUFFER)]
  set x [expr { abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? $pin_x - [$master getWidth] - $dbu : $pin_x + $dbu }]
  set y [expr { min($pin_y, [[$block getCoreArea] yMax] - [$master getHeight]) }]
  set at_pin [make_buffer "clock_memory_pin_$index" $::env(CTS_MEMORY_BUFFER) [list $x $y]]
  set pin_net [odb::dbNet_create $block "clock_memory_$index"]
  $pin_net setSigType CLOCK
  [$at_pin findITerm Y] connect $pin_net
  $iterm connect $pin_net

  # the driver of the long wire starts beside the leaf buffer, on that buffer's own net
  set path [clock_path_to_leaf $root $best]
  set driver [make_buffer "clock_memory_driver_$index" $::env(CTS_MEMORY_DRIVER) [$best getLocation]]
  set wire [odb::dbNet_create $block "clock_memory_wire_$index"]
  $wire setSigType CLOCK
  [$driver findITerm A] connect [lindex $path end 0]
  [$driver findITerm Y] connect $wire
  [$at_pin findITerm A] connect $wire
  lappend taps [list $driver $path "$inst_name/$pin_name"]
  incr index
}
global_connect

# port budgets follow the tree once it is built, so the constraints are read again before repair.
# Each corner then takes a mode of its own, and the clock nets keep the tree's target.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
in_corner_modes { set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks] }
estimate_parasitics -placement

# the two buffers make a memory about a stage later than the registers of its leaf, so each driver
# is also tried one net further up the tree, beside the buffer that that net feeds, and left where
# the memory comes nearer the registers' mean clock arrival. A net up the tree takes three drivers
# at most: with all ten on one, its clock gates saw 76 ps edges at SS. CTS_MEMORY_LEAD (ps) aims the
# memories that much before the mean, and CTS_MEMORY_LEVELS sets how many nets from the leaf up are
# tried; the release layouts take 0 and 2, and the memory tap trial 20 and 4 (runs/memory_taps.rst).
set mean [mean_clock_arrival clk slow]
set memory_lead [expr { [info exists ::env(CTS_MEMORY_LEAD)] ? $::env(CTS_MEMORY_LEAD) : 0 }]
set memory_levels [expr { [info exists ::env(CTS_MEMORY_LEVELS)] ? $::env(CTS_MEMORY_LEVELS) : 2 }]
set drivers_on [dict create]
foreach tap $taps {
  lassign $tap driver path pin
  set input [$driver findITerm A]
  set best ""
  foreach step [lrange $path end-[expr { $memory_levels - 1 }] end] {
    lassign $step net beside
    if { $step != [lindex $path end] && [dict exists $drivers_on [$net getName]]
         && [dict get $drivers_on [$net getName]] >= 3 } {
      continue
    }
    $input disconnect
    $input connect $net
    $driver setLocation {*}[$beside getLocation]
    estimate_parasitics -placement
    set gap [expr { abs([clock_arrival $pin] - ($mean - $memory_lead)) }]
    if { $best == "" || $gap < $best_gap } {
      set best $step
      set best_gap $gap
    }
  }
  lassign $best net beside
  $input disconnect
  $input connect $net
  $driver setLocation {*}[$beside getLocation]
  dict incr drivers_on [$net getName]
}
estimate_parasitics -placement
set mean [mean_clock_arrival clk slow]
foreach tap $taps {
  lassign $tap driver path pin
  puts [format "clock tree: %s at %.1f ps, from %s, against a register mean of %.1f ps" $pin \
    [clock_arrival $pin] [[[$driver findITerm A] getNet] getName] $mean]
}

# Gates whose registers pass data to each other every cycle are hung on one clock net, the earlier of
# the two, since the tree builder places each gate by location alone. The corner turn's fill row m and
# copy row m stood on leaf nets up to 37 ps apart at SS, and every one of their 2,048 bit pairs then
# took hold buffers.
if { [info exists ::env(CTS_GATE_PAIRS)] } {
  set gates [dict create]
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      dict set gates [string map {\\ ""} [$inst getName]] $inst
    }
  }
  foreach {first second} $::env(CTS_GATE_PAIRS) {
    for { set row 0 } { [dict exists $gates "$first\[$row\].u_gate.u_icg"] } { incr row } {
      set one [dict get $gates "$first\[$row\].u_gate.u_icg"]
      set other [dict get $gates "$second\[$row\].u_gate.u_icg"]
      set one_time [clock_arrival "[$one getName]/CLK"]
      set other_time [clock_arrival "[$other getName]/CLK"]
      if { $one_time > $other_time } {
        lassign [list $one $other $one_time $other_time] other one other_time one_time
      }
      set net [[$one findITerm CLK] getNet]
      [$other findITerm CLK] disconnect
      [$other findITerm CLK] connect $net
      puts [format "clock gates: %s moves from %.1f ps to the net of %s at %.1f ps" [$other getName] $other_time \
        [$one getName] $one_time]
    }
  }
  estimate_parasitics -placement
}

# the scan chains are stitched again along the tree that now stands, memories included, before the
# first hold repair (scan_order.tcl)
source $::env(FLOW_SCRIPTS)/scan_order.tcl
scan_order_restitch
estimate_parasitics -placement

# every signal port gets a buffer of its own where the repairs so far have left it none, and keeps
# it through the repairs to come, since the sign-off wants one at each port that switches; placement
# had rebuilt the logic behind req_wdata[113] right at its pin
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$bterm getSigType] != "SIGNAL" } {
    continue
  }

  # an output that shares a tied net with other ports, such as the AXI length and size fields, gets
  # a tie cell and a net of its own at its pin, and so a buffer below: one buffer had driven 40 such
  # ports along the edge, at 2.8 ns slew that the timer does not see on a constant net. The last port
  # moves too, since the shared net bears another port's name.
  set tie ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set tie $iterm
    }
  }
  if { $tie != "" && ([llength [$net getBTerms]] > 1 || [$net getName] != [$bterm getName]) } {
    set name [string map {[ _ ] ""} [$bterm getName]]
    set own [odb::dbInst_create $block [[$tie getInst] getMaster] "port_tie_$name"]
    $own setLocation {*}[lrange [$bterm getFirstPinLocation] 1 2]
    $own setPlacementStatus PLACED
    set net [odb::dbNet_create $block "port_tied_$name"]
    $bterm disconnect
    $bterm connect $net
    [$own findITerm [[$tie getMTerm] getName]] connect $net
    if { [llength [[$tie getNet] getBTerms]] == 0 && [llength [[$tie getNet] getITerms]] == 1 } {
      set old_net [$tie getNet]
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }
  set cells [$net getITerms]
  if { [llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]] } {
    [[lindex $cells 0] getInst] setDoNotTouch 1
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  $buffer setLocation {*}[lrange [$bterm getFirstPinLocation] 1 2]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "port_net_$name"]
  foreach iterm $cells {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] == "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  puts "ports: [$bterm getName] gets a buffer of its own"
}
global_connect

# the order checked again just before the first hold repair, on the tree with the port buffers
scan_order_check "before the first hold repair" fast
repair_timing_helper
detailed_placement
check_placement -verbose
report_clock_skew
report_wns
report_tns
report_worst_slack -min
