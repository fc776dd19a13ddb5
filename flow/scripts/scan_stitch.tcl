# scan chains stitched by location after the first global placement
source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      return [$net getName]
    }
    set net [$input getNet]
  }
  return unknown
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# bands across the longer side, walked back and forth
proc serpentine { flops } {
  set xs {}
  set ys {}
  foreach entry $flops {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr { max(1, [lindex $xs end] - [lindex $xs 0]) }]
  set height [expr { max(1, [lindex $ys end] - [lindex $ys 0]) }]
  if { $height >= $width } {
    set along 1
    set across 2
    set low [lindex $ys 0]
  } else {
    set along 2
    set across 1
    set low [lindex $xs 0]
  }
  set band [expr { max(1, int(sqrt(3.0 * $width * $height / [llength $flops]))) }]
  set keyed {}
  foreach entry $flops {
    set index [expr { ([lindex $entry $across] - $low) / $band }]
    set key [expr { $index % 2 ? -[lindex $entry $along] : [lindex $entry $along] }]
    lappend keyed [list $index $key {*}$entry]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lrange $entry 2 end]
  }
  return $ordered
}

# scan flops by clock root; chains never mix clocks, so no lockup latches are needed
set domains {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 930 "scan flop [$inst getName] is already stitched"
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] [list [$inst getName] {*}[location $inst]]
}
if { [dict size $domains] == 0 || [dict size $domains] > $chains } {
  utl::error FLW 931 "scan: [dict size $domains] clock domains for $chains chains"
}

# chains shared out by flop count, at least one a domain
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set shares {}
set left $chains
set roots [lsort [dict keys $domains]]
foreach root $roots {
  set remaining_roots [expr { [llength $roots] - [llength $shares] - 1 }]
  set share [expr { max(1, round(double($chains) * [llength [dict get $domains $root]] / $total)) }]
  set share [expr { min($share, $left - $remaining_roots) }]
  if { $root == [lindex $roots end] } {
    set share $left
  }
  dict set shares $root $share
  incr left -$share
}

# a chain must not end on a register whose data comes from another clock domain
# (a synchronizer's first stage), since its output would then reach a port
proc crosses_domains { name own_root } {
  set pin [string map {[ \\[ ] \\]} $name]/D
  foreach start [get_fanin -to [get_pins $pin] -startpoints_only -flat] {
    if { [get_property $start is_port] } {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_name [get_property $start instance]]]
    set clock [$inst findITerm CLK]
    if { $clock != "NULL" && [clock_root $clock] != $own_root } {
      return 1
    }
  }
  return 0
}

set chain 0
set chain_ends {}
foreach root $roots {
  foreach group [split_by_location [dict get $domains $root] [dict get $shares $root]] {
    set order [serpentine $group]
    set last ""
    for { set index [expr { [llength $order] - 1 }] } { $index >= 0 && $index >= [llength $order] - 64 } { incr index -1 } {
      if { ![crosses_domains [lindex $order $index 0] $root] } {
        set last $index
        break
      }
    }
    if { $last == "" } {
      utl::error FLW 932 "scan chain $chain has no end that is clear of clock crossings"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    foreach entry $order {
      set inst [$block findInst [lindex $entry 0]]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[lindex $entry 0]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # each SDFH inverts, so an odd chain ends in an inverter and scan_out repeats scan_in. An AND2 with
    # scan_en drives the port, so that in functional mode, where scan_en is held at 0, the port is a
    # constant and no register path leaves through it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    if { $tie_net != "NULL" } {
      foreach iterm [$tie_net getITerms] {
        if { [string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tie_net getITerms]] == 1 } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if { [llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0 } {
        odb::dbNet_destroy $tie_net
      }
    }
    set vt [lindex [split [[[$block findInst [lindex $order end 0]] getMaster] getName] _] end]
    set end_location [location [$block findInst [lindex $order end 0]]]
    set end_cells {}
    if { [llength $order] % 2 } {
      set inverter [odb::dbInst_create $block [$db findMaster "INVx2_ASAP7_75t_$vt"] "scan_out_invert_$chain"]
      $inverter setLocation {*}$end_location
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_out_inverted_$chain"]
      [$inverter findITerm Y] connect $previous
      lappend chain_ends $inverter
      lappend end_cells [[$inverter getMaster] getName]
    }
    set gate [odb::dbInst_create $block [$db findMaster "AND2x2_ASAP7_75t_$vt"] "scan_out_gate_$chain"]
    $gate setLocation {*}$end_location
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $gated
    lappend chain_ends $gate
    lappend end_cells [[$gate getMaster] getName]

    # a buffer of its own drives the port, as every port that switches has one
    set buffer [odb::dbInst_create $block [$db findMaster "BUFx2_ASAP7_75t_$vt"] "scan_out_buffer_$chain"]
    $buffer setLocation {*}$end_location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gated
    set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
    [$buffer findITerm Y] connect $out_net
    $port connect $out_net
    lappend chain_ends $buffer
    lappend end_cells [[$buffer getMaster] getName]

    puts "scan chain $chain: clock $root, [llength $order] flops, ends in [join $end_cells { then }]"
    incr chain
  }
}

# scan_en gets its buffer tree, kept from later buffer removal like the chains' end cells
set vt [lindex [split [[[$block findInst [lindex $order end 0]] getMaster] getName] _] end]
foreach object [concat [build_scan_enable_tree $vt] $chain_ends] {
  $object setDoNotTouch 1
}
global_connect
