# every pin on the south edge, grouped from the east end (which faces the inner corner in R0 and
# R180) by how close its logic at the top sits to that corner
set groups {
  {ret_*}
  {req_credit st_credit probe_* free_entries}
  {fetch_* refill_credit refill_valid refill_entry refill_beat refill_error}
  {req_valid req_op req_addr req_slot req_strb}
  {clk rst_n test_mode scan_*}
  {req_wdata}
  {refill_data}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch [expr { 2 * 0.048 }]
set slack 1.15
set corner 2.0

set placed {}
set right [expr { double([$die xMax]) / $dbu - $corner }]
foreach group $groups {
  set ports {}
  foreach pattern $group {
    foreach port [get_ports $pattern] {
      lappend ports [get_name $port]
    }
  }
  set ports [lsort -unique $ports]
  set left [expr { $right - [llength $ports] * $pitch * $slack }]
  if { $left < $corner } {
    utl::error FLW 920 "bank pins do not fit on the south edge"
  }
  set_io_pin_constraint -pin_names $ports -region [format "bottom:%.3f-%.3f" $left $right]
  lappend placed {*}$ports
  set right $left
}

set missing {}
foreach port [get_ports *] {
  if { [lsearch -exact $placed [get_name $port]] < 0 } {
    lappend missing [get_name $port]
  }
}
if { $missing != {} } {
  utl::error FLW 921 "bank ports in no pin group: $missing"
}
