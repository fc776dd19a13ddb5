# scan_en is held constant by the functional constraints, so the repairs leave its thousands of loads
# on one net, and it gets a tree of its own by location. The leaves drive 24 pins each from a BUFx6f,
# which BUFx4 left up to 3 ps over the slew limit, and the levels above drive 6 buffers each with a
# stronger cell up to a single root, because 24 leaf buffers on one BUFx4 broke the slew limit by up
# to 95 ps. A tree that stands already is taken out first.

# equal-count halves along the longer side, until there are count groups
proc split_by_location { flops count } {
  if { $count == 1 } {
    return [list $flops]
  }
  set xs {}
  set ys {}
  foreach entry $flops {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $flops]
  set first [expr { $count / 2 }]
  set cut [expr { [llength $sorted] * $first / $count }]
  return [concat [split_by_location [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
            [split_by_location [lrange $sorted $cut end] [expr { $count - $first }]]]
}

proc build_scan_enable_tree { vt } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # an earlier tree: its loads go back onto the port's net
  set earlier {}
  foreach inst [$block getInsts] {
    if { [string match scan_en_buffer_* [$inst getName]] } {
      lappend earlier $inst
      $inst setDoNotTouch 0
      [[$inst findITerm Y] getNet] setDoNotTouch 0
    }
  }
  foreach inst $earlier {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $scan_enable
        $load setDoNotTouch $kept
      }
    }
  }
  foreach inst $earlier {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set tree {}
  for { set level 0 } { 1 } { incr level } {
    set loads {}
    foreach iterm [$scan_enable getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
      }
    }
    if { [llength $loads] <= 1 } {
      break
    }
    if { $level == 0 } {
      set fanout 24
      set buffer_master [$db findMaster "BUFx6f_ASAP7_75t_$vt"]
    } else {
      set fanout 6
      set buffer_master [$db findMaster "BUFx12f_ASAP7_75t_$vt"]
    }
    set groups [split_by_location $loads [expr { ([llength $loads] + $fanout - 1) / $fanout }]]
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
      set x 0
      set y 0
      foreach entry $group {
        lassign $entry iterm load_x load_y
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load setDoNotTouch $kept
        incr x $load_x
        incr y $load_y
      }
      $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $scan_enable
      [$buffer findITerm Y] connect $net
      lappend tree $buffer $net
      incr index
    }
    puts "scan_en tree: level $level, [llength $groups] buffers"
  }
  return $tree
}
