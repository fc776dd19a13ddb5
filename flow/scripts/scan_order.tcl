# Scan chains ordered along the clock tree. The chains are first stitched by location after global
# placement, before the tree exists (scan_stitch.tcl). Once the tree is built and the memories hang on
# it, before the first hold repair, each clock domain's flops are split again by location into the
# same chains, of the same lengths, on the legal placement, and each chain is ordered by
# scan_order.py: the flops of one leaf clock net follow each other, and a hop between leaf groups runs
# from a group whose clock arrives later at FF to one whose clock arrives earlier, or within
# SCAN_ORDER_SKEW ps, over at most SCAN_ORDER_HOP um where the order allows. The chain's ports, its
# end cells (the inverter of an odd chain, the AND with scan_en and the port buffer) and its clock
# stay as they were.

# the clock root of a register's clock pin: a port, through the tree's buffers and the clock gates
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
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

# a buffer or an inverter that the repairs may have put on a chain's nets
proc scan_is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_pin_name { inst pin } {
  return [string map {[ \\[ ] \\]} [$inst getName]]/$pin
}

# rising-edge clock arrival at a register's clock pin at a scene, midway between early and late, in ps
proc scan_clock_arrival { inst scene } {
  set pin [get_pins [scan_pin_name $inst CLK]]
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 940 "scan order: no clock arrival at [$inst getName]/CLK"
  }
  return [expr { ($early + $late) / 2 }]
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

# registers whose data comes from another clock domain: a chain neither starts nor ends on one,
# since it may be a synchronizer's first stage. domains: each clock root with its flops' names; the
# roots are the clock ports, which bear the clocks' names.
proc scan_crossing_flops { domains } {
  set crossing [dict create]
  dict for {root names} $domains {
    set own [dict create]
    foreach name $names {
      dict set own $name 1
    }
    set others {}
    foreach other [dict keys $domains] {
      if { $other != $root } {
        foreach clock [get_clocks -quiet $other] {
          lappend others {*}[all_registers -clock $clock -output_pins]
        }
      }
    }
    if { $others == {} } {
      continue
    }
    foreach pin [get_fanout -from $others -endpoints_only -flat] {
      set name [get_full_name $pin]
      if { [regexp {^(.*)/(D|SI)$} $name -> inst_name] && [dict exists $own $inst_name] } {
        dict set crossing $inst_name 1
      }
    }
  }
  return $crossing
}

# the chains as they stand: for each scan_in port, the net on the first flop's scan input, the flops
# in order, and the chain's end cells
proc scan_chains_now { } {
  set block [ord::get_db_block]
  set chains {}
  for { set chain 0 } { [$block findBTerm "scan_out\[$chain\]"] != "NULL" } { incr chain } {
    set gate [$block findInst "scan_out_gate_$chain"]
    if { $gate == "NULL" } {
      break
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    # through the port's buffers to the net that reaches a scan input
    set head ""
    for { set depth 0 } { $depth < 8 && $head == "" } { incr depth } {
      set next ""
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        if { [[$iterm getMTerm] getName] == "SI" } {
          set head $net
          set first [$iterm getInst]
        } elseif { [scan_is_repeater [$iterm getInst]] } {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if { $head == "" } {
        if { $next == "" } {
          utl::error FLW 941 "scan order: chain $chain has no first flop"
        }
        set net $next
      }
    }
    # along the chain by each flop's output net, through any buffers that the repairs put on it
    set order [list $first]
    set inst $first
    set visited [dict create [$first getName] 1]
    while { 1 } {
      set queue [list [[$inst findITerm QN] getNet]]
      set next ""
      while { $queue != {} && $next == "" } {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set load [$iterm getInst]
          if { [[$iterm getMTerm] getName] == "SI" && ![dict exists $visited [$load getName]] } {
            set next $load
          } elseif { [scan_is_repeater $load] && ![$load isDoNotTouch] } {
            lappend queue [[$load findITerm Y] getNet]
          }
        }
      }
      if { $next == "" } {
        break
      }
      lappend order $next
      dict set visited [$next getName] 1
      set inst $next
    }
    lappend chains [list $chain $head $order]
  }
  return $chains
}

# the clock nets from the root to a leaf net, through the tree's buffers and the clock gates
proc scan_clock_path { net } {
  set path [list [$net getName]]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { [$net getBTerms] != {} } {
      return [lreverse $path]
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
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set net [$input getNet]
    lappend path [$net getName]
  }
  utl::error FLW 942 "scan order: no clock port above [lindex $path 0]"
}

# the table that scan_order.py reads: one line a flop, with its chain, place, leaf net, arrival, and
# the clock nets from the root down to its leaf net
proc scan_order_write_table { file chains crossing scene } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stream [open $file w]
  puts $stream "chain\tflop\tx\ty\tnet\tarrival\tcrossing\tpath"
  set paths [dict create]
  dict for {chain flops} $chains {
    foreach inst $flops {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      set net [[$inst findITerm CLK] getNet]
      if { ![dict exists $paths [$net getName]] } {
        dict set paths [$net getName] [join [scan_clock_path $net] " "]
      }
      puts $stream [format "%d\t%s\t%.3f\t%.3f\t%s\t%.3f\t%d\t%s" $chain [$inst getName] \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [$net getName] \
        [scan_clock_arrival $inst $scene] [dict exists $crossing [$inst getName]] [dict get $paths [$net getName]]]
    }
  }
  close $stream
}

# each hop's clock skew at a scene: capture minus launch arrival, in ps, against SCAN_ORDER_SKEW
proc scan_order_check { label scene } {
  set skews {}
  set over 0
  set worst ""
  foreach entry [scan_chains_now] {
    lassign $entry chain head order
    set previous ""
    foreach inst $order {
      set arrival [scan_clock_arrival $inst $scene]
      if { $previous != "" } {
        set skew [expr { $arrival - $previous }]
        lappend skews $skew
        if { $skew > $::env(SCAN_ORDER_SKEW) } {
          incr over
        }
        if { $worst == "" || $skew > $worst } {
          set worst $skew
          set worst_hop "[$previous_inst getName] -> [$inst getName]"
        }
      }
      set previous $arrival
      set previous_inst $inst
    }
  }
  puts [format "scan order, %s: %d hops, %d with the capture clock more than %s ps after the launch at %s, worst %.1f ps (%s)" \
    $label [llength $skews] $over $::env(SCAN_ORDER_SKEW) $scene $worst $worst_hop]
  return $over
}

proc scan_keep_touch { inst script } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  uplevel 1 $script
  $inst setDoNotTouch $kept
}

# repeaters left without a load once the scan inputs are taken off their nets
proc scan_remove_idle_repeaters { } {
  set removed 0
  while { 1 } {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![scan_is_repeater $inst] || [$inst isDoNotTouch] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if { $output == "NULL" || ([llength [$output getITerms]] == 1 && [$output getBTerms] == {}) } {
        lappend idle $inst
      }
    }
    if { $idle == {} } {
      return $removed
    }
    foreach inst $idle {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}

proc scan_order_restitch { } {
  set block [ord::get_db_block]
  set table $::env(OBJECTS_DIR)/scan_order.tsv
  set order_file $::env(OBJECTS_DIR)/scan_order.txt

  # each chain's clock root, and each domain's flops, in the database's order
  set chains_now [scan_chains_now]
  set root_of [dict create]
  set heads [dict create]
  set lengths [dict create]
  foreach entry $chains_now {
    lassign $entry chain head order
    set roots [lsort -unique [lmap inst $order { scan_clock_root [$inst findITerm CLK] }]]
    if { [llength $roots] != 1 } {
      utl::error FLW 943 "scan order: chain $chain mixes the clocks $roots"
    }
    dict set root_of $chain [lindex $roots 0]
    dict set heads $chain $head
    dict set lengths $chain [llength $order]
  }
  set member [dict create]
  foreach entry $chains_now {
    foreach inst [lindex $entry 2] {
      dict set member [$inst getName] [dict get $root_of [lindex $entry 0]]
    }
  }
  set domains [dict create]
  set entries [dict create]
  foreach inst [scan_flops] {
    set name [$inst getName]
    if { ![dict exists $member $name] } {
      utl::error FLW 944 "scan order: $name is on no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains [dict get $member $name] $name
    dict lappend entries [dict get $member $name] [list $name $x $y]
  }

  # each domain's flops split again by location into its chains, in the chains' order
  set chains [dict create]
  foreach root [lsort [dict keys $domains]] {
    set numbers {}
    dict for {chain chain_root} $root_of {
      if { $chain_root == $root } {
        lappend numbers $chain
      }
    }
    set numbers [lsort -integer $numbers]
    foreach chain $numbers group [split_by_location [dict get $entries $root] [llength $numbers]] {
      dict set chains $chain [lmap entry $group { $block findInst [lindex $entry 0] }]
      if { [llength $group] != [dict get $lengths $chain] } {
        utl::error FLW 945 "scan order: chain $chain would hold [llength $group] flops, not [dict get $lengths $chain]"
      }
    }
  }
  # the synchronizers' first stages, reset synchronizers included, whose data come from a pin
  set crossing [scan_crossing_flops $domains]
  foreach inst [scan_flops] {
    if { [string match $::env(SCAN_ORDER_AVOID) [$inst getName]] } {
      dict set crossing [$inst getName] 1
    }
  }
  scan_order_write_table $table $chains $crossing fast
  set log [exec python3 $::env(SCAN_ORDER_SCRIPT) $table --out $order_file \
    --skew $::env(SCAN_ORDER_SKEW) --hop $::env(SCAN_ORDER_HOP)]
  puts $log

  set stream [open $order_file]
  set new [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] chain name
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 946 "scan order: no flop $name"
    }
    dict lappend new $chain $inst
  }
  close $stream

  # the scan inputs come off their nets, the chains are stitched again from the nets at their heads to
  # their end cells, and the repeaters that served the old hops alone go
  dict for {chain flops} $chains {
    foreach inst $flops {
      scan_keep_touch $inst { [$inst findITerm SI] disconnect }
    }
  }
  dict for {chain flops} $new {
    if { [llength $flops] != [dict get $lengths $chain] } {
      utl::error FLW 947 "scan order: chain $chain came back with [llength $flops] flops"
    }
    set previous [dict get $heads $chain]
    foreach inst $flops {
      scan_keep_touch $inst { [$inst findITerm SI] connect $previous }
      set previous [[$inst findITerm QN] getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set end [$block findInst "scan_out_invert_$chain"]
    if { $end == "NULL" } {
      set end [$block findInst "scan_out_gate_$chain"]
    }
    scan_keep_touch $end {
      [$end findITerm A] disconnect
      [$end findITerm A] connect $previous
    }
    set end_cells {}
    foreach name [list scan_out_invert_$chain scan_out_gate_$chain scan_out_buffer_$chain] {
      set cell [$block findInst $name]
      if { $cell != "NULL" } {
        lappend end_cells [[$cell getMaster] getName]
      }
    }
    puts "scan chain $chain: clock [dict get $root_of $chain], [llength $flops] flops, ends in [join $end_cells { then }]"
    set location [[lindex $flops end] getLocation]
    foreach name [list scan_out_invert_$chain scan_out_gate_$chain] {
      set cell [$block findInst $name]
      if { $cell != "NULL" } {
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
      }
    }

    # the port's buffer stands at the port, so that the new chain end, wherever it lies, reaches it
    # through the gate and the buffer drives only the short wire to the pin: left at the last flop, it
    # drove 42 um to the bank's scan_out[0] at 151 ps of slew
    set buffer [$block findInst scan_out_buffer_$chain]
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set removed [scan_remove_idle_repeaters]
  puts "scan order: [dict size $new] chains stitched again, $removed repeaters without a load removed"
}
