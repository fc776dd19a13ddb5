set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr { double([$die yMin]) / $dbu }]
set die_left [expr { double([$die xMin]) / $dbu }]
lassign [[odb::dbStringProperty_find $block inner_corner] getValue] inner_x inner_y
set corner 2.0

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# the raw resets force the handshake outputs low through a gate or two. The lane handshakes sit at
# the notch's inner corner and the AXI handshakes at the southwest corner, so the resets and the
# command and APB handshakes go on the west edge between them, 60 to 80 um up: at the southwest
# corner the reset reached lane_ld_valid over about 480 um and missed by 42 ps
set reset_west [port_names {rst_n preset_n cmd_valid cmd_ready apb_psel apb_penable apb_pready}]
set reset_south [port_names {axi_*valid axi_*ready}]
set reach 12.0
set reset_low 60.0
set reset_high 80.0
set_io_pin_constraint -pin_names $reset_west -region [format "left:%.3f-%.3f" [expr { $die_bottom + $reset_low }] \
  [expr { $die_bottom + $reset_high }]]
set_io_pin_constraint -pin_names $reset_south -region [format "bottom:%.3f-%.3f" [expr { $die_left + $corner }] \
  [expr { $die_left + $reach }]]

# clk at the top of the corner quadrant's west edge: the registers and the bank pins of its tree
# centre near the inner corner, and from the edge's low end the trunk's first stages ran 140 um
# south of them, which put the bank pins over their share of the insertion delay
set clock_west [port_names clk]
set_io_pin_constraint -pin_names $clock_west -region [format "left:%.3f-%.3f" [expr { $inner_y - 10.0 }] \
  [expr { $inner_y - $corner }]]

# the rest of command, APB, clocks and test on the corner quadrant's west edge
set west {}
foreach name [port_names {cmd_* apb_* pclk scan_* test_mode}] {
  if { $name ni $reset_west } {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr { $die_bottom + $reach }] \
  [expr { $inner_y - $corner }]]

# the rest of AXI4 on the corner quadrant's south edge
set south {}
foreach name [port_names {axi_*}] {
  if { $name ni $reset_south } {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" [expr { $die_left + $reach }] \
  [expr { $inner_x - $corner }]]

# lane ports on the notch's west edge, across the north strip: loads on M4 and stores on M6. Store
# pins on the notch's south edge sent 258 nets through the mouth of the east band to the store
# queue, where they took part in most of the band's overflow.
lassign [[odb::dbStringProperty_find $block bank_rows] getValue] south_y north_y
set length 0.084
proc place_lane_pins { names layer pitch offset first last } {
  upvar length length inner_x inner_x
  set step [expr { floor(($last - $first) / [llength $names] / $pitch) * $pitch }]
  set y [expr { $offset + ceil(($first - $offset) / $pitch) * $pitch }]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [expr { $inner_x - $length / 2 }] $y] \
      -pin_size [list $length [expr { $pitch / 2 }]]
    set y [expr { $y + $step }]
  }
}

# the handshakes come first, nearest the inner corner and the reset pin
proc handshakes_first { names } {
  set handshakes [lsearch -all -inline -regexp $names {_(valid|ready)$}]
  return [concat $handshakes [lsearch -all -inline -not -regexp $names {_(valid|ready)$}]]
}
set first [expr { $inner_y + 1.0 }]
set last [expr { $north_y - 1.0 }]
place_lane_pins [handshakes_first [port_names {lane_ld_*}]] M4 0.048 0.012 $first $last
place_lane_pins [handshakes_first [port_names {lane_st_*}]] M6 0.064 0.016 $first $last

set missing {}
foreach port [get_ports *] {
  set name [get_name $port]
  if { $name ni [concat $west $south $reset_west $reset_south $clock_west] && ![string match lane_* $name] } {
    lappend missing $name
  }
}
if { $missing != {} } {
  utl::error FLW 980 "top ports in no pin group: $missing"
}
