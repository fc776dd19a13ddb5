source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl

# the top's clock gates are not copied as the bank's are: the copies of the far-bank links stood up to
# 82 um from the buffer that fed them, one of them at 60.3 ps at TT over the clock pins' 60 ps, and
# the sign-off's setup slack fell from 34.6 to 3.6 ps on the AXI read data, behind more hold buffers

# the scan enable tree is built again from the legal placement, as in the bank
set vt [lindex [split [[[[ord::get_db_block] findInst scan_en_buffer_0_0] getMaster] getName] _] end]
foreach object [build_scan_enable_tree $vt] {
  $object setDoNotTouch 1
}
global_connect

# the queue memories leave the clock before the tree is built and are hung on the register tree after
# it. The banks stay on the tree as sinks: their models give the latency inside them, which the tree
# balances the top's own registers against.
set block [ord::get_db_block]
set ::detached_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] == "vmu_bank" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
    if { ![sta::is_clock $pin] } {
      continue
    }
    lappend ::detached_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::detached_clock_pins] memory clock pins detached"

# the tree balances the top's registers against each bank's clock pin plus the latency inside it
# that its model gives. Routed, the trunks to the bank pins come out faster than the tree's estimate
# and the top's leaves, which the router lays on M2 to M4, slower, so that the top's registers stood
# after the banks' flops (53 ps nominal on a tree of unbounded buffer distance). The tree is
# therefore built against a copy of the bank's models whose inside latency is lower by
# CTS_BANK_LATENCY_CORRECTION ps, and the banks take their own models back after it. With the
# buffers at most 70 um apart, 53 ps left the banks about 15 ps after the top's registers, and 35 ps
# brings the earliest and the latest flops of each side within 6 ps of the other's.
proc bank_tree_model { source target library correction } {
  set stream [open $source]
  set text [read $stream]
  close $stream
  regsub {library \([^)]*\)} $text "library ($library)" text
  set out ""
  while { [regexp -indices {timing_type : (min|max)_clock_tree_path;} $text match] } {
    append out [string range $text 0 [lindex $match 1]]
    set text [string range $text [expr { [lindex $match 1] + 1 }] end]
    foreach edge {rise fall} {
      regexp -indices {values\("([^"]*)"\)} $text whole inner
      set values [lmap value [split [string range $text {*}$inner] ,] { format %.2f [expr { $value - $correction }] }]
      append out [string range $text 0 [expr { [lindex $inner 0] - 1 }]] [join $values ,]
      set text [string range $text [expr { [lindex $inner 1] + 1 }] end]
    }
  }
  append out $text
  set stream [open $target w]
  puts -nonewline $stream $out
  close $stream
}

foreach {corner view} [list slow $::env(BANK_LIB_SS) fast $::env(BANK_LIB_FF)] {
  set model $::env(OBJECTS_DIR)/vmu_bank_tree_$corner.lib
  bank_tree_model $view $model vmu_bank_tree_$corner $::env(CTS_BANK_LATENCY_CORRECTION)
  read_liberty -corner $corner $model
}
set ::bank_models {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "vmu_bank" } {
    set cell [get_cells [$inst getName]]
    lappend ::bank_models [$inst getName] [get_full_name [get_property $cell liberty_cell]]
    replace_cell $cell [get_lib_cells vmu_bank_tree_slow/vmu_bank]
  }
}

# the tree aims under the specification's limit on clock nets, as in the bank
set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]
