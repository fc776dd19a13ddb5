# bank outline from the scan-inserted area
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} twin] } {
    set master [$db findMaster $twin]
    if { $master == "NULL" } {
      utl::error FLW 901 "no scan twin $twin for [$inst getName]"
    }
    incr flops
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set core_area [expr { $area * 100.0 / $::env(FLOOR_UTILIZATION) }]

# the arms of the top hold two banks and a channel beside a band: 2P + c = aspect (Q + t)
set margin $::env(FLOOR_MARGIN)
set channel $::env(ARM_CHANNEL)
set band $::env(BAND_HEIGHT)
set aspect $::env(TOP_ASPECT)
set k [expr { ($aspect * (2 * $margin + $band + $margin) - $margin - $channel) / 2.0 - 2 * $margin }]
set height [expr { (-$k + sqrt($k * $k + 4 * $aspect / 2.0 * $core_area)) / $aspect }]
set width [expr { $core_area / $height }]

# The outline is frozen once the RTL is: the top's floorplan, its macro rows and its pins are built
# around the bank's die, so a later RTL change keeps the frozen core and takes the utilization that
# it gives, as long as that stays within half a point of the target.
if { [info exists ::env(BANK_CORE_SIZE)] } {
  puts [format "bank floorplan: %.1f um2 would take a core of %.3f x %.3f um at %g%%" $area $width $height \
    $::env(FLOOR_UTILIZATION)]
  lassign $::env(BANK_CORE_SIZE) width height
  set utilization [expr { 100.0 * $area / ($width * $height) }]
  if { abs($utilization - $::env(FLOOR_UTILIZATION)) > 0.5 } {
    utl::error FLW 902 [format "the frozen core of %.3f x %.3f um would start at %.2f%%" $width $height $utilization]
  }
}

# snap to sites and rows, then widen the right margin so that the die width is an odd number of
# half M5 pitches: R180 copies then keep their pins on the top's M5 tracks
foreach lib [$db getLibs] {
  if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set width [expr { ceil($width / $site_width - 1e-6) * $site_width }]
set height [expr { ceil($height / $row_height - 1e-6) * $row_height }]
set m5_pitch 0.048
set die_width [expr { $margin + $width + $margin }]
set step [expr { round($die_width * $dbu) % round($m5_pitch * $dbu) }]
set target [expr { round($m5_pitch * $dbu / 2) }]
set extra [expr { ($target - $step + round($m5_pitch * $dbu)) % round($m5_pitch * $dbu) }]
set die_width [expr { $die_width + double($extra) / $dbu }]
set die_height [expr { $margin + $height + $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]

puts [format "bank floorplan: %d instances, %d flops counted as scan flops, %.1f um2" \
  [llength [$block getInsts]] $flops $area]
puts [format "bank floorplan: core %.3f x %.3f um (%.2f%%), die %.3f x %.3f um" \
  $width $height [expr { 100.0 * $area / ($width * $height) }] $die_width $die_height]
