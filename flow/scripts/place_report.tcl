source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set report [open $::env(PLACE_REPORT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set period [expr { [get_property [get_clocks clk] period] }]

# setup at SS, with the derates and uncertainty of the constraints
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
puts $report [format "clock clk period %.0f ps, corner %s" $period $::env(CORNER)]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [expr { min(0, $worst) * 1e12 }] [expr { $total * 1e12 }]]
puts $report [format "setup worst slack %.1f ps" [expr { $worst * 1e12 }]]
puts $report ""
puts $report "worst endpoints: slack (ps), logic levels, start, end"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set ends {}
  foreach pin [list $start $end] {
    if { ![get_property $pin is_port] } {
      lappend ends [get_full_name [get_property $pin instance]]
    }
  }
  set cells {}
  foreach pin [[$path_end path] pins] {
    if { [get_property $pin is_port] } {
      continue
    }
    set cell [get_full_name [get_property $pin instance]]
    if { $cell ni $ends && $cell ni $cells } {
      lappend cells $cell
    }
    if { [get_full_name $pin] == [get_full_name $start] } {
      break
    }
  }
  puts $report [format "%8.1f %3d  %s -> %s" [expr { [$path_end slack] * 1e12 }] [llength $cells] \
    [get_full_name $start] [get_full_name $end]]
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $::env(PLACE_REPORT)

# regions: the top's arms, strip, band and corner quadrant, or the whole core of the bank
set core [$block getCoreArea]
set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set corner_property [odb::dbStringProperty_find $block inner_corner]
if { $corner_property != "NULL" } {
  lassign [$corner_property getValue] inner_x inner_y
  set inner_x [expr { round($inner_x * $dbu) }]
  set inner_y [expr { round($inner_y * $dbu) }]
  set box0 [[$block findInst u_bank0] getBBox]
  set box1 [[$block findInst u_bank1] getBBox]
  set box2 [[$block findInst u_bank2] getBBox]
  set box3 [[$block findInst u_bank3] getBBox]
  set mouth_east 0
  foreach iterm [[$block findInst u_bank2] getITerms] {
    if { [string match ret_* [[$iterm getMTerm] getName]] } {
      set mouth_east [expr { max($mouth_east, [[$iterm getBBox] xMax]) }]
    }
  }
  set regions [list \
    "east band mouth" [list [expr { $inner_x - round(10.0 * $dbu) }] [$box2 yMax] \
      [expr { $mouth_east + round(2.0 * $dbu) }] $inner_y] \
    "corner quadrant" [list [$core xMin] [$core yMin] $inner_x $inner_y] \
    "north strip" [list [$core xMin] $inner_y $inner_x [$box0 yMin]] \
    "east band" [list $inner_x [$box2 yMax] [$core xMax] $inner_y] \
    "north arm channel" [list [$box0 xMax] [$box0 yMin] [$box1 xMin] [$box0 yMax]] \
    "east arm channel" [list [$box2 xMax] [$box2 yMin] [$box3 xMin] [$box2 yMax]] \
    "over north banks" [list [$core xMin] [$box0 yMin] $inner_x [$core yMax]] \
    "over east banks" [list $inner_x [$core yMin] [$core xMax] [$box2 yMax]]]
}

# the route is judged on legal places: global placement leaves a few repair buffers over blockages,
# such as the notch, and their pins would draw wires there. Density limits steer global placement
# only, and legalization would treat them as closed, so they go first, as in the flow.
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# the clock and scan enable wait for their trees, so nets of more than 500 pins are left out
source $::env(FASTROUTE_TCL)
set congestion $::env(PLACE_CONGESTION)
file delete $congestion
utl::redirectStringBegin
global_route -allow_congestion -skip_large_fanout_nets 500 -critical_nets_percentage 0 \
  -congestion_report_file $congestion -verbose
set route_log [utl::redirectStringEnd]
write_guides $::env(PLACE_GUIDES)

set overflow [dict create]
set cells [dict create]
foreach {name box} $regions {
  dict set overflow $name 0
  dict set cells $name 0
}
if { [file exists $congestion] } {
  set stream [open $congestion]
  set amount ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {congestion:(-?[0-9]+)} $line -> value] } {
      set amount $value
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2] } {
      if { $amount == "" } {
        utl::error FLW 990 "unreadable congestion report near: $line"
      }
      set x [expr { round(($x1 + $x2) / 2 * $dbu) }]
      set y [expr { round(($y1 + $y2) / 2 * $dbu) }]
      foreach {name box} $regions {
        lassign $box left bottom right top
        if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
          dict incr overflow $name $amount
          dict incr cells $name
          break
        }
      }
      set amount ""
    }
  }
  close $stream
}

set report [open $::env(PLACE_REPORT) a]
puts $report ""
puts $report "global route overflow by region (tracks over capacity, gcells over capacity)"
foreach {name box} $regions {
  lassign $box left bottom right top
  puts $report [format "  %-20s %8.1f x %6.1f um  %6d tracks %6d gcells" $name \
    [expr { double($right - $left) / $dbu }] [expr { double($top - $bottom) / $dbu }] \
    [dict get $overflow $name] [dict get $cells $name]]
}

# each region's use of each layer, from the router's gcell grid: the share of the capacity that it
# used and the tracks over capacity
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layer_names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7 } {
    lappend layer_names [$layer getName]
  }
}
foreach layer_name $layer_names {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach {name box} $regions {
    dict set capacity $name $layer_name 0.0
    dict set usage $name $layer_name 0.0
    dict set excess $name $layer_name 0.0
  }
  for { set j 0 } { $j < [llength $grid_y] } { incr j } {
    set y [lindex $grid_y $j]
    for { set i 0 } { $i < [llength $grid_x] } { incr i } {
      set x [lindex $grid_x $i]
      foreach {name box} $regions {
        lassign $box left bottom right top
        if { $x >= $left && $x < $right && $y >= $bottom && $y < $top } {
          set cap [$grid getCapacity $layer $i $j]
          set use [$grid getUsage $layer $i $j]
          dict set capacity $name $layer_name [expr { [dict get $capacity $name $layer_name] + $cap }]
          dict set usage $name $layer_name [expr { [dict get $usage $name $layer_name] + $use }]
          if { $use > $cap } {
            dict set excess $name $layer_name [expr { [dict get $excess $name $layer_name] + $use - $cap }]
          }
          break
        }
      }
    }
  }
}
puts $report ""
puts $report "use of each layer by region (per cent of capacity, blockages included; tracks over capacity)"
puts $report [format "  %-20s %s" "" [join [lmap name $layer_names { format "%13s" $name }] ""]]
foreach {name box} $regions {
  set cells {}
  foreach layer_name $layer_names {
    set cap [dict get $capacity $name $layer_name]
    lappend cells [format "%6.1f%% %5.0f" [expr { $cap > 0 ? 100.0 * [dict get $usage $name $layer_name] / $cap : 0.0 }] \
      [dict get $excess $name $layer_name]]
  }
  puts $report [format "  %-20s %s" $name [join $cells ""]]
}

foreach line [split $route_log "\n"] {
  if { [regexp {^(M[0-9]|Total) .* / } $line] } {
    puts $report "  $line"
  }
}

# the east band's west end, where every net of the east arm turns toward the corner
if { $corner_property != "NULL" } {
  set bottom [$box2 yMax]
  set crossing [dict create]
  set stream [open $::env(PLACE_GUIDES)]
  set net ""
  while { [gets $stream line] >= 0 } {
    set fields [split [string trim $line]]
    if { [llength $fields] == 1 && $line ni {( )} } {
      set net $line
    } elseif { [llength $fields] == 5 } {
      lassign $fields x1 y1 x2 y2 layer
      if { $x1 < $inner_x && $x2 > $inner_x && $y2 > $bottom && $y1 < $inner_y } {
        dict set crossing $layer $net 1
      }
    }
  }
  close $stream
  puts $report ""
  puts $report "nets crossing the east band's west end, by layer, against the tracks there"
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if { [$layer getDirection] != "HORIZONTAL" } {
      continue
    }
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if { $y >= $bottom && $y < $inner_y } {
        incr tracks
      }
    }
    set nets [expr { [dict exists $crossing $layer_name] ? [dict size [dict get $crossing $layer_name]] : 0 }]
    puts $report [format "  %s %5d nets %5d tracks" $layer_name $nets $tracks]
  }
}
close $report
puts [exec cat $::env(PLACE_REPORT)]
