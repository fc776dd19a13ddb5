set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr { double([$site getHeight]) / $dbu }]
set site_width [expr { double([$site getWidth]) / $dbu }]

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

# every memory pin is on M4 at a whole number of track pitches from the macro's origin, so the
# origin goes down to the nearest height that puts the pins on the tracks; off them, the router
# finds no access to any pin
proc place_fixed { name x y orient } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[$block findInst $name] getMaster]
  set offset ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { $offset == "" && [[$box getTechLayer] getName] == "M4" } {
          set offset [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
      }
    }
  }
  set y [expr { round($y * $dbu) }]
  if { $offset != "" } {
    lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] origin count step
    set y [expr { $y - (($y + $offset - $origin) % $step + $step) % $step }]
  }
  place_macro -macro_name $name -location [list [expr { double($x) }] [expr { double($y) / $dbu }]] \
    -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

set data [macros_of fakeram_256x128]
set tags [macros_of fakeram7_64x28]
set replay [macros_of fakeregfile_32x46]
if { [llength $data] != 4 || [llength $tags] != 4 || [llength $replay] != 1 } {
  utl::error FLW 910 "bank macros: expected 4 data, 4 tag and 1 replay macro, found\
    [llength $data], [llength $tags], [llength $replay]"
}
lassign [macro_size [lindex $data 0]] data_width data_height
lassign [macro_size [lindex $tags 0]] tag_width tag_height
lassign [macro_size [lindex $replay 0]] replay_width replay_height

# data macros: g_pair[b] holds block b and g_half[h] its half h, and a read returns one block, so
# the return mux of each bit takes the same half of both pairs. The two macros of each half face a
# channel of their own (pins on the left edge, so the western macro is mirrored), which keeps the
# read mux and the write data of a half in one channel, and the halves stand back to back.
set channel [expr { floor(($core_right - $core_left - 4 * $data_width) / 2 / $site_width) * $site_width }]
if { $channel < 20.0 } {
  utl::error FLW 911 "bank macros: data channels of [format %.2f $channel] um are too narrow"
}
set data_y [expr { $core_bottom + floor(($core_top - $core_bottom - $data_height) / $row_height) * $row_height }]
set x0 $core_left
set x1 [expr { $x0 + $data_width + $channel }]
set x2 [expr { $x1 + $data_width }]
set x3 [expr { $x2 + $data_width + $channel }]
place_fixed [lindex $data 0] $x0 $data_y MY
place_fixed [lindex $data 2] $x1 $data_y R0
place_fixed [lindex $data 1] $x2 $data_y MY
place_fixed [lindex $data 3] $x3 $data_y R0

# tags in a column under the east data macro and the replay queue under the west end of the macro
# west of the east channel, their pins facing each other across the lookup logic. The replay queue
# keeps clear of the east end of that macro, where the write data of the east channel's half passes
# under the middle macros: there it sent that data over itself on M6, which overflowed. It also
# stands 4.32 um below the macro, so that the wires between the channels pass above it on every
# layer. The tags stand ten M4 tracks apart, because stacked flush, the wire into the top pin of
# each broke M4 spacing to the obstruction of the tag above.
set tag_gap 0.48
set tag_x [expr { $x3 + $data_width - $tag_width }]
set tag_y [expr { $data_y - 4 * $tag_height - 3 * $tag_gap }]
if { $tag_y - $core_bottom < 4 * $row_height } {
  utl::error FLW 912 "bank macros: the tag column reaches the pin edge"
}
foreach tag $tags {
  place_fixed $tag $tag_x $tag_y R0
  set tag_y [expr { $tag_y + $tag_height + $tag_gap }]
}
set replay_gap 4.32
place_fixed [lindex $replay 0] $x2 [expr { $data_y - $replay_height - $replay_gap }] MY

# a soft blockage along each pin edge keeps global placement off it, so that the hold buffers that
# every memory input will need at each corner find room there later
set depth 4.0
foreach name [concat $data $tags $replay] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set bottom [expr { double([$box yMin]) / $dbu }]
  set top [expr { double([$box yMax]) / $dbu }]
  if { [$inst getOrient] == "MY" } {
    set edge [expr { double([$box xMax]) / $dbu }]
    create_blockage -region [list $edge $bottom [expr { $edge + $depth }] $top] -soft
  } else {
    set edge [expr { double([$box xMin]) / $dbu }]
    create_blockage -region [list [expr { $edge - $depth }] $bottom $edge $top] -soft
  }
}
