# constraints: the SDC reads without a warning (every name matches) and every endpoint is timed
utl::redirectStringBegin
read_sdc $::env(FLOW_SDC)
set sdc_messages [utl::redirectStringEnd]
if { [regexp -nocase {warning|error} $sdc_messages] } {
  puts $sdc_messages
  utl::error FLW 950 "the constraints do not read cleanly"
}

utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set unconstrained [string trim [utl::redirectStringEnd]]
if { $unconstrained != "" } {
  puts $unconstrained
  utl::error FLW 951 "unconstrained endpoints"
}

# macros: fixed, inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::error FLW 952 "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 953 "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    utl::error FLW 954 "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
           && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 955 "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# supplies: cells added since the grid was built are joined to it first
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
if { $unconnected } {
  utl::error FLW 956 "$unconnected unconnected supply pins"
}
puts "place checks: constraints, [llength $macros] macros and supplies pass"
