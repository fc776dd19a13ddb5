set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[odb::dbStringProperty_find $block inner_corner] getValue] inner_x inner_y
lassign [[odb::dbStringProperty_find $block bank_columns] getValue] west east_of_west south_west south_east
lassign [[odb::dbStringProperty_find $block bank_rows] getValue] south_y north_y

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { double([$master getWidth]) / $dbu }] [expr { double([$master getHeight]) / $dbu }]]
}

# the queue memories' pins are on M4 at whole track pitches from their origin, so a memory goes
# down to the nearest height that puts them on the tracks; off them, the router finds no access to
# any of its pins. It also moves left until its pin column lies midway between two M5 tracks: with
# a track over the pins, the router dropped vias onto them, 24 nm from the memory's own M4 supply
# stripes, and left 571 spacing faults; between tracks it enters them along M4.
proc place_fixed { name x y orient } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set master [[$block findInst $name] getMaster]
  set pin ""
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { $pin == "" && [$mterm getSigType] == "SIGNAL" && [[$box getTechLayer] getName] == "M4" } {
          set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  if { $pin != "" } {
    lassign $pin pin_left pin_bottom pin_right pin_top
    lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin count step
    set y [expr { $y - (($y + ($pin_bottom + $pin_top) / 2 - $origin) % $step + $step) % $step }]
    if { $orient == "MY" } {
      set pin_left [expr { [$master getWidth] - $pin_right }]
    }
    lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] origin count step
    set x [expr { $x - (($x + $pin_left - $origin - $step / 4) % $step + $step) % $step }]
  }
  place_macro -macro_name $name -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# banks: the north arm at the north edge in R0, the east arm at the south edge in R180, so that
# every bank's pin group faces the inner corner
set banks [macros_of vmu_bank]
if { $banks != {u_bank0 u_bank1 u_bank2 u_bank3} } {
  utl::error FLW 970 "top macros: banks found are $banks"
}
place_fixed u_bank0 $west $north_y R0
place_fixed u_bank1 $east_of_west $north_y R0
place_fixed u_bank2 $south_west $south_y R180
place_fixed u_bank3 $south_east $south_y R180

# load and store data queues in the corner quadrant by the inner corner, with their tops level with
# the east banks' pin edge: the east band's nets then enter the quadrant over free rows. Each row
# holds two pairs whose pins face a channel of their own. The pairs stand 0.48 um apart back to back:
# abutted, the shifts onto the tracks left 8 nm between them, under the M1 to M3 spacing.
set channel 16.2
set seam 0.48
set offset 20.0
proc place_pairs { macros right top } {
  upvar channel channel seam seam
  lassign [macro_size [lindex $macros 0]] width height
  set x [expr { $right - 4 * $width - 2 * $channel - $seam }]
  set y [expr { $top - $height }]
  foreach {first second} $macros {
    place_fixed $first $x $y MY
    place_fixed $second [expr { $x + $width + $channel }] $y R0
    set x [expr { $x + 2 * $width + $channel + $seam }]
  }
  return $y
}

set load_queue [macros_of fakeregfile_128x64]
set store_queue [macros_of fakeregfile_64x64]
if { [llength $load_queue] != 4 || [llength $store_queue] != 4 } {
  utl::error FLW 971 "top macros: [llength $load_queue] load and [llength $store_queue] store queue macros"
}
set right [expr { $inner_x - $offset }]
set band_floor [expr { double([[[$block findInst u_bank2] getBBox] yMax]) / $dbu }]
set bottom [place_pairs $load_queue $right [expr { $band_floor - $::env(MACRO_ROWS_HALO_Y) }]]
place_pairs $store_queue $right [expr { $bottom - $channel }]

# the east band's mouth holds no cells at global placement: every net of the east arm turns into the
# corner quadrant there, and the cells that the placer drew to it took the M2 to M4 tracks that
# those nets need. The soft blockage runs from 10 um inside the corner quadrant to the east end of
# u_bank2's return pins, past which the band carries a fifth fewer nets
set mouth_east 0
foreach iterm [[$block findInst u_bank2] getITerms] {
  if { [string match ret_* [[$iterm getMTerm] getName]] } {
    set mouth_east [expr { max($mouth_east, [[$iterm getBBox] xMax]) }]
  }
}
set mouth [odb::dbBlockage_create $block [expr { round(($inner_x - 10.0) * $dbu) }] \
  [[[$block findInst u_bank2] getBBox] yMax] [expr { $mouth_east + round(2.0 * $dbu) }] \
  [expr { round($inner_y * $dbu) }]]
$mouth setSoft

# around the mouth the band's nets fan out into the corner's cells; at the placer's full density
# the overflow moved to the mouth's corners and to the load queue's northeast corner, so cells
# there are held to half of it
set fan_out [odb::dbBlockage_create $block [expr { round(($inner_x - 35.0) * $dbu) }] \
  [expr { [[[$block findInst u_bank2] getBBox] yMax] - round(15.0 * $dbu) }] [expr { round($inner_x * $dbu) }] \
  [expr { round(($inner_y + 10.0) * $dbu) }]]
$fan_out setMaxDensity 30

# past the mouth the band is a wiring channel for the 1,044 nets that remain: cells there are held to
# the same half density, so that the return buffers of the east banks stay in the corner quadrant,
# and only the far link, the repeaters and the logic at the bank pins use the band
set channel_cells [odb::dbBlockage_create $block [expr { $mouth_east + round(2.0 * $dbu) }] \
  [[[$block findInst u_bank2] getBBox] yMax] [[$block getCoreArea] xMax] [expr { round($inner_y * $dbu) }]]
$channel_cells setMaxDensity 30
