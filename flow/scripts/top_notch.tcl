# the notch for the lane array: no rows, no cells and no wires northeast of the inner corner
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [[odb::dbStringProperty_find $block inner_corner] getValue] inner_x inner_y
set notch_x [expr { round($inner_x * $dbu) }]
set notch_y [expr { round($inner_y * $dbu) }]

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= $notch_y || [$box xMax] <= $notch_x } {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] x y
  set sites [expr { ($notch_x - $x) / [$site getWidth] }]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing
  }
}

# wires keep a small gap inside the notch so that the lane pins can sit on its edges
odb::dbBlockage_create $block $notch_x $notch_y [$die xMax] [$die yMax]
set gap [expr { round(0.2 * $dbu) }]
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer [expr { $notch_x + $gap }] [expr { $notch_y + $gap }] \
      [$die xMax] [$die yMax]
  }
}

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
