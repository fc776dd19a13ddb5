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

proc place_fixed { name x y orient } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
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

# data pairs: macros 0 and 1 hold block 0, macros 2 and 3 block 1. Each pair faces a channel of its
# own (pins on the left edge, so the western macro is mirrored) and the pairs stand back to back.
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
place_fixed [lindex $data 1] $x1 $data_y R0
place_fixed [lindex $data 2] $x2 $data_y MY
place_fixed [lindex $data 3] $x3 $data_y R0

# tags in a column under data macro 3 and the replay queue under data macro 2, each flush with the
# macro above, their pins facing each other across the lookup logic
set tag_x [expr { $x3 + $data_width - $tag_width }]
set tag_y [expr { $data_y - 4 * $tag_height }]
if { $tag_y - $core_bottom < 4 * $row_height } {
  utl::error FLW 912 "bank macros: the tag column reaches the pin edge"
}
foreach tag $tags {
  place_fixed $tag $tag_x $tag_y R0
  set tag_y [expr { $tag_y + $tag_height }]
}
place_fixed [lindex $replay 0] [expr { $x2 + $data_width - $replay_width }] [expr { $data_y - $replay_height }] MY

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
