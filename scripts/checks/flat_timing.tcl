set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set grade $::env(GRADE_DIR)
set out $::env(FLAT_OUT)
set banks $::env(FLAT_BANKS)
file mkdir $out

# cells and the memories' scaled views of this corner
foreach lib [lsort [glob $grade/lib/asap7sc7p5t_*_${corner}_nldm_*]] { read_liberty $lib }
foreach lib [lsort [glob $grade/lib/fake*_${corner}.lib]] { read_liberty $lib }

# netlists, the bank's first so that the top links its instances to it
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $::env(FLAT_TOP)

# parasitics of each bank instance, then the top's own
foreach bank $banks { read_spef -path $bank $::env(FLAT_BANK_SPEF) }
read_spef $::env(FLAT_TOP_SPEF)

# constraints as sign-off reads them, clocks propagated
set ::clock_tree_built [expr {![info exists ::env(FLAT_IDEAL_CLOCKS)]}]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(FLAT_SDC)

# the top's constraints name only its own memories, so the banks' memories take the bank's derates
if {[llength $banks]} { source $grade/vmu_bank/derate_$corner.tcl }

# port loads set after the parasitics are timed only once these are read again
read_spef $::env(FLAT_TOP_SPEF)

# unannotated drivers, those of unloaded outputs left out
set summary [open $out/summary.rpt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net eq "" || ([llength [get_pins -quiet -of_objects $net]] == 1
      && ![llength [get_ports -quiet -of_objects $net]]))} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
puts $summary "unannotated_unloaded $unloaded"
puts $summary "unannotated [llength $missing]"
foreach name [lrange $missing 0 19] { puts $summary "unannotated_driver $name" }

# clocks
foreach clock [all_clocks] {
  puts $summary "clock [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
}

# worst slack and total negative slack, late and early
foreach {kind delay} {setup max hold min} {
  puts $summary "${kind}_worst [format %.2f [worst_slack -$delay]]"
  puts $summary "${kind}_tns [format %.2f [total_negative_slack -$delay]]"
}

# the worst path of each kind
set worst [open $out/worst.rpt w]
foreach {kind delay} {setup max hold min} {
  puts $worst "worst $kind path"
  with_output_to_variable text { report_checks -path_delay $delay -format full_clock_expanded -digits 2 }
  puts $worst $text
}
close $worst

# paths that cross a bank's boundary, each bank on its own
set paths [open $out/paths.rpt w]
foreach bank $banks {
  set boundary [get_pins -of_objects [get_cells $bank]]
  foreach {kind delay} {setup max hold min} {
    set worst [lindex [get_property [find_timing_paths -path_delay $delay -through $boundary] slack] 0]
    puts $summary "crossing $bank $kind [expr {$worst eq "" ? "none" : [format %.2f $worst]}]"
    puts $paths "$bank $kind, worst ten endpoints"
    with_output_to_variable text {
      report_checks -path_delay $delay -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end
    }
    puts $paths $text
  }
}
foreach {kind delay} [expr {[llength $banks] ? {setup max hold min} : {}}] {
  puts $paths "worst $kind path through a bank boundary"
  with_output_to_variable text {
    report_checks -path_delay $delay -through [get_pins -of_objects [get_cells $banks]] -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 2
  }
  puts $paths $text
}
close $paths

# insertion at every register and memory clock pin of clk, with the derates and then without them
if {[info exists ::env(FLAT_INSERTION)]} {
  set sinks [all_registers -rise_clock [get_clocks clk] -clock_pins]
  puts $summary "sinks [llength $sinks]"
  puts $summary "sinks_fall [llength [all_registers -fall_clock [get_clocks clk] -clock_pins]]"
  set arrivals {}
  foreach pin $sinks { dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise] }

  # the first loads inside each bank, just behind its clock pin, or those of the port in a bank alone
  set roots {}
  set root_nets [lmap bank $banks { get_nets $bank/clk }]
  if {![llength $banks]} { set root_nets [get_nets -of_objects [get_ports clk]] }
  foreach net $root_nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input && is_hierarchical == false"] {
      dict set roots [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }

  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells */fake*]
  }
  set insertion [open $out/insertion.rpt w]
  puts $insertion "pin late nominal"
  foreach pin $sinks {
    set name [get_full_name $pin]
    puts $insertion "$name [dict get $arrivals $name] [get_property $pin arrival_max_rise]"
  }
  foreach pin [dict keys $roots] {
    puts $insertion "root $pin [dict get $roots $pin] [get_property [get_pins $pin] arrival_max_rise]"
  }
  close $insertion
}
puts $summary "complete"
close $summary
