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

# command, APB, clocks, resets and test on the corner quadrant's west edge
set west [port_names {cmd_* apb_* clk pclk rst_n preset_n scan_* test_mode}]
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr { $die_bottom + $corner }] [expr { $inner_y - $corner }]]

# AXI4 on the corner quadrant's south edge
set south [port_names {axi_*}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" [expr { $die_left + $corner }] [expr { $inner_x - $corner }]]

# lane ports on the notch's inner edges, from the inner corner outwards: loads leave across the
# north strip's east end (M4), stores come in across the east band's north end (M5)
set pitch 0.096
set length 0.084
set y [expr { $inner_y + 1.0 + 0.012 }]
set y [expr { 0.012 + ceil(($y - 0.012) / 0.048) * 0.048 }]
foreach name [port_names {lane_ld_*}] {
  place_pin -pin_name $name -layer M4 -location [list [expr { $inner_x - $length / 2 }] $y] -pin_size [list $length 0.024]
  set y [expr { $y + $pitch }]
}
set x [expr { $inner_x + 1.0 }]
set x [expr { 0.012 + ceil(($x - 0.012) / 0.048) * 0.048 }]
foreach name [port_names {lane_st_*}] {
  place_pin -pin_name $name -layer M5 -location [list $x [expr { $inner_y - $length / 2 }]] -pin_size [list 0.024 $length]
  set x [expr { $x + $pitch }]
}

set missing {}
foreach port [get_ports *] {
  set name [get_name $port]
  if { $name ni $west && $name ni $south && ![string match lane_* $name] } {
    lappend missing $name
  }
}
if { $missing != {} } {
  utl::error FLW 980 "top ports in no pin group: $missing"
}
