# cells, cell area and scan wiring of a level's final layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FIGURES_STAGE).odb $::env(FIGURES_STAGE).sdc
source $::env(FLOW_SCRIPTS)/scan_order.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells without fill, taps and decaps
set cells 0
set area 0.0
set hold 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp {^hold[0-9]+$} [$inst getName]] } {
    incr hold
  }
}

# scan wiring: each hop's distance between the pins, and the routed length of every net on a hop,
# from the launching flop's output through any buffers to the next scan input
proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set hops 0
set hop_length 0.0
set nets [dict create]
foreach entry [scan_chains_now] {
  lassign $entry chain head order
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    if { $previous != "" } {
      lassign [pin_point [$previous findITerm QN]] x0 y0
      lassign [pin_point $si] x1 y1
      set hop_length [expr { $hop_length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu }]
      incr hops
    }
    set net [$si getNet]
    while { $net != "NULL" } {
      dict set nets [$net getName] $net
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || ![scan_is_repeater $driver] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set previous $inst
  }
}
set routed 0.0
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set routed [expr { $routed + double([$wire getLength]) / $dbu }]
  }
}

# each hop's clock skew at FF on the routed layout, against the tree stage's estimate in the table
# that the order was made from
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
in_corner_modes { set_propagated_clock [all_clocks] }
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(FIGURES_STAGE).spef
}
set tree [dict create]
set stream [open $::env(FIGURES_TREE_TABLE)]
gets $stream
while { [gets $stream line] >= 0 } {
  set fields [split $line \t]
  dict set tree [lindex $fields 1] [list [lindex $fields 5] [lindex $fields 4]]
}
close $stream
set drifts(same) {}
set drifts(other) {}
set intrinsic(same) {}
set intrinsic(other) {}
set over 0
set worst ""
set_mode hold
foreach entry [scan_chains_now] {
  lassign $entry chain head order
  set previous ""
  foreach inst $order {
    set name [$inst getName]
    set arrival [scan_clock_arrival $inst fast]
    if { ![dict exists $tree $name] } {
      utl::error FLW 948 "figures: $name is not in the tree stage's table"
    }
    lassign [dict get $tree $name] tree_arrival net
    if { $previous != "" } {
      set skew [expr { $arrival - $previous_arrival }]
      set tree_skew [expr { $tree_arrival - $previous_tree }]
      set kind [expr { $net == $previous_net ? "same" : "other" }]
      lappend drifts($kind) [expr { $skew - $tree_skew }]

      # the hold slack that an unbuffered hop would have with no skew
      set buffered 0
      foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
        if { [$iterm isOutputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]] } {
          set buffered 1
        }
      }
      if { !$buffered } {
        set slack [get_property [get_pins [scan_pin_name $inst SI]] slack_min]
        if { $slack != "INF" } {
          lappend intrinsic($kind) [expr { $slack + $skew }]
        }
      }
      if { $skew > $::env(SCAN_ORDER_SKEW) } {
        incr over
      }
      if { $worst == "" || $skew > $worst } {
        set worst $skew
      }
    }
    set previous $inst
    set previous_arrival $arrival
    set previous_tree $tree_arrival
    set previous_net $net
  }
}
set_mode setup

proc quantiles { values } {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if { $count == 0 } {
    return "none"
  }
  return [join [lmap share {0 0.01 0.05 0.5 0.95 0.99 1} {
    format %.1f [lindex $sorted [expr { int(round($share * ($count - 1))) }]]
  }] " "]
}

set report [open $::env(FIGURES_REPORT) w]
puts $report "layout $::env(FIGURES_STAGE)"
puts $report [format "cells %d (fill, taps and decaps left out)" $cells]
puts $report [format "cell area %.1f um2" $area]
puts $report [format "hold buffers %d" $hold]
puts $report [format "scan hops %d, %.0f um between the pins" $hops $hop_length]
puts $report [format "scan nets %d, %.0f um routed" [dict size $nets] $routed]
puts $report [format "scan hops with the capture clock over %s ps after the launch at FF, routed: %d, worst %.1f ps" \
  $::env(SCAN_ORDER_SKEW) $over $worst]
puts $report "hop skew drift from the tree stage to the routed layout at FF, ps (min 1% 5% median 95% 99% max):"
puts $report "  same leaf net: [quantiles $drifts(same)] over [llength $drifts(same)] hops"
puts $report "  other leaf nets: [quantiles $drifts(other)] over [llength $drifts(other)] hops"
puts $report "hold slack plus skew of the hops without hold buffers, routed at FF, ps (min 1% 5% median 95% 99% max):"
puts $report "  same leaf net: [quantiles $intrinsic(same)] over [llength $intrinsic(same)] hops"
puts $report "  other leaf nets: [quantiles $intrinsic(other)] over [llength $intrinsic(other)] hops"
close $report
puts [exec cat $::env(FIGURES_REPORT)]
