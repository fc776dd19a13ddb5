# plain flops become scan flops of the same drive; SI stays open until the chains are stitched
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { ![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin] } {
    if { [$inst findITerm CLK] != "NULL" && ![string match ICG* $master_name] \
           && ![string match SDFH* $master_name] } {
      lappend others "$name ($master_name)"
    }
    continue
  }

  # the ports differ, so the flop is rebuilt under its own name
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# exceptions that named the old flops, such as those to all registers, are read again for the new ones
read_sdc $::env(FLOW_SDC)

puts "scan swap: $swapped flops now scan flops"
if { $others != {} } {
  puts "scan swap: [llength $others] clocked cells stay out of the chains:"
  foreach other $others {
    puts "  $other"
  }
}
