source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl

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
