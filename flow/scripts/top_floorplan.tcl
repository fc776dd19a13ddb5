# the top's L from the bank's real size: a box of aspect W/H whose northeast quarter is the notch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bank [$db findMaster vmu_bank]
if { $bank == "NULL" } {
  utl::error FLW 960 "no abstract of vmu_bank"
}
set bank_width [expr { double([$bank getWidth]) / $dbu }]
set bank_height [expr { double([$bank getHeight]) / $dbu }]

set margin $::env(FLOOR_MARGIN)
set aspect $::env(TOP_ASPECT)
set band $::env(BAND_HEIGHT)
set row_height 0.27

# bank origins sit on a 0.432 um step (sites and M5 tracks both), and the channel between the two
# banks of an arm is the least over ARM_CHANNEL that keeps that step
set step 0.432
proc on_step { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}
set west [on_step $margin $step]
set east_of_west [on_step [expr { $west + $bank_width + $::env(ARM_CHANNEL) }] $step]
set inner_x [expr { $east_of_west + $bank_width }]
set south_west [on_step $inner_x $step]
set south_east [on_step [expr { $south_west + $bank_width + $::env(ARM_CHANNEL) }] $step]

set die_width [expr { max(2 * $inner_x, $south_east + $bank_width + $margin) }]
set die_width [expr { ceil($die_width / 0.054) * 0.054 }]
set rows [expr { int(ceil(($die_width / $aspect - 2 * $margin) / $row_height)) }]
set die_height [expr { 2 * $margin + $rows * $row_height }]
set inner_y [expr { $die_height / 2 }]
set north_y [expr { $margin + floor(($die_height - 2 * $margin - $bank_height) / $row_height) * $row_height }]
set north_band [expr { $north_y - $inner_y }]
set east_band [expr { $inner_y - $margin - $bank_height }]
if { $north_band < $band - 1.0 || $east_band < $band - 1.0 } {
  utl::error FLW 961 [format "bands of %.1f and %.1f um under the %s um asked" $north_band $east_band $band]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

# kept in the database for the macro, pin and grid steps
odb::dbStringProperty_create $block inner_corner [format "%.3f %.3f" $inner_x $inner_y]
odb::dbStringProperty_create $block bank_columns [format "%.3f %.3f %.3f %.3f" $west $east_of_west $south_west $south_east]
odb::dbStringProperty_create $block bank_rows [format "%.3f %.3f" $margin $north_y]

puts [format "top floorplan: bank %.3f x %.3f um, box %.3f x %.3f um, L %.0f um2" \
  $bank_width $bank_height $die_width $die_height \
  [expr { $die_width * $die_height - ($die_width - $inner_x) * ($die_height - $inner_y) }]]
puts [format "top floorplan: inner corner (%.3f, %.3f), north strip %.2f um, east band %.2f um, channels %.3f and %.3f um" \
  $inner_x $inner_y $north_band $east_band [expr { $east_of_west - $west - $bank_width }] \
  [expr { $south_east - $south_west - $bank_width }]]
